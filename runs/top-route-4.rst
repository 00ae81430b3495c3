.. ===========================================================================
.. top-route-4.rst  Top level fourth pass, through the ECO stage
.. ===========================================================================

=====================
Run top-route-4
=====================

The top level was built from synthesis with ``make top`` on 8 threads from
commit 6a3a5eb, on the views of run lane-route-4 built in the same folder.
It adds the scan clock chain of large buffers beside the partitions' scan
clock pins, the gates ahead of the scan clock muxes on a branch of their
own, and the ECO stage with its rebuild of late core-tree branches
(specification section 7.2). The machine that held its build folder was
replaced before the run was recorded, so its reports and logs are gone;
the figures below were copied from the logs while the run went on, and the
layout picture was not kept. Run top-route-5 repeats it from the same
commit up to the detailed route (same inputs, same thread count).

==================  ============  ============
Stage               Setup (SS)    Hold (FF)
==================  ============  ============
placement           +12.08 ps     +1.76 ps
clock tree          +20.21 ps     +12.95 ps
shift hold stage    -169 ps unrepaired, +9.51 ps repaired
global route        -131 ps unrepaired, +21.63 ps / +12.26 ps repaired
detailed route      0 violations
ECO input           -133.3 ps     -3.8 ps   (extracted)
ECO repaired        +11.5 ps      +10.0 ps  (on the extraction it read)
final               -6.53 ps      -30.5 ps  (extracted again)
==================  ============  ============

The ECO input's worst path ran through ``place6213``, a net of 136 loads
with 337 ps of wire delay once extracted, which the global router's
estimate had shown as met. The ECO repaired 115 slew pins with 86
buffers, 119 setup endpoints and 126 hold endpoints (184 buffers),
rebuilt 2 late branches of the core tree, changed 929 nets and routed the
whole design again with 0 violations (2,798 s, 24.5 GB).

Clock figures of the final database (``6_clock_figures.txt``): ``core_clk``
at SS 355.5 ps first, 395.4 ps mean and 481.8 ps latest arrival at the
top's registers, 72.1 ps skew; at FF 206.7, 230.2 and 297.2 ps, 58.9 ps.
The latest register still arrives 86 ps after the mean at SS. The scan
clock chain moved the top's shift-mode mean arrival at SS from about 0.75
to 0.64 ns at the clock tree stage.

``signoff run signoff/iller_gpd.toml -j 8 --record`` was started on the
final database and cut off with the session, before its verdict. The
groups it had reported::

    PASS  lock, size, structure, design, coverage, equiv, crossings, bench,
          gatesim, lvs, grid, placement, parasitics
    PASS  slack output_setup/func/SS and output_hold/shift/* (misses of run
          top-route-3, closed by the scan clock chain and the ECO)
    FAIL  slack setup/func/SS -6.5 ps, 2 endpoints, u_memory.read_bank_reg[0]
          to buffer_data_reg[0][161]
    FAIL  slack hold/func/TT and hold/shift/TT -17.8 ps, 1 endpoint, SRAM wd_in[29]
    OPEN  electrical slew 77 pins at SS, worst place8005/A 0.4619 ns (156 in top-route-3)

The clocks, levels, drc, ir, power, mutants and record groups had not
reported. The flat timing, flat clocks, Gray-crossing and scan D proof
scripts were started on it and cut off too.

Causes read from the paths:

- The setup miss runs through ``wire12025``, a BUFx2 that the ECO's
  ``repair_design`` put on a long wire and that drove 40.8 fF once routed.
  After ``read_spef`` the nets that the repair made or split have no
  parasitics (EST-0027: wire-load models, which the library lacks, so no
  wire), so the buffer was sized for its pins alone. The same blindness
  left the 77 slew pins. The ECO stage now repairs a second time on the
  global router's wires of every net, new ones included, before the
  detailed route (run top-route-5).
- The hold miss lies at an SRAM's write data, from
  ``g_write_select[0].select_reg``: the SRAM's clock arrived at 277 ps
  against 213 ps at the launching register at FF in the flow's report. The
  ECO's hold repair had met it on its own extraction, so an edit after the
  repair moved it; the second repair on the global router's wires is to
  show whether that edit is seen before the detailed route.
- The late branch of the south edge (86 ps after the mean) was rebuilt
  by the ECO, but its registers stayed late; whether the port skew check
  passes was not reported.
