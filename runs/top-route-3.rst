.. ===========================================================================
.. top-route-3.rst  Top level third pass, signed off before its ECO
.. ===========================================================================

=====================
Run top-route-3
=====================

The top level was rebuilt from synthesis with ``make top`` on 8 threads
from commit 48fb5c3, on the views of run lane-route-4. It carries the
per-SRAM write selects (specification section 10), the outline of the RTL
freeze, the shift-mode D exception, Gray registers placed beside their
synchronizers with a 200 ps bound, the trunk built after the tree with the
SRAMs on an H-tree of their own, and electrical repair with 20 % headroom
at placement. The flow's figures were:

==================  ============  ============
Stage               Setup (SS)    Hold (FF)
==================  ============  ============
placement           +12.1 ps      n/a
clock tree          +20.2 ps      +13.0 ps
global route        +17.6 ps      +15.0 ps
detailed route      0 violations, 0 overflow at global route
extracted, routed   -9.5 ps       -9.2 ps
==================  ============  ============

The ECO stage then repaired 85 slew pins, 10 setup and 25 hold endpoints
on the extracted layout, but its incremental global route left old guides
short of the pins of 6,324 nets, and the detailed router crashed (signal
11, log ``5_2_eco.log``). The stage now routes the whole design again from
fresh guides (commit 2a41a5a). It was started and stopped, to
leave time for sign-off, so it has not run. The final database of this run
was written from ``5_route.odb`` by the final stage and streamed to GDS
outside make, and ``signoff run signoff/iller_gpd.toml -j 4`` was run on it.
DRC passed (3 of 3 items, 55 min) and mutants passed (2 of 2). The other groups gave::

    PASS  lvs          (nothing fails under the old shorts row)
    PASS  ir           VDD 1.31 %, VSS 1.27 % against the share of 2.0 %
    FAIL  slack        output_setup/func/SS -6.7 ps (3 ends), hold/func/FF -9.2 ps (13 ends),
                       output_hold/shift/SS -91.2 ps (8 partition scan_out ports)
    OPEN  clocks       port_skew/func/SS 64.1 ps against 44.4 (34 of 1061 port registers)
    FAIL  electrical   slew 156 pins at SS, worst 0.416 ns against 0.32
    PASS  bench, coverage, equiv, rtl, gatesim, crossings, routing, power, grid, macros

The following table compares the sign-off figures with run top-route-2.

====================  ===============  ===============
Figure                top-route-2      top-route-3
====================  ===============  ===============
Setup, internal (SS)  -9.2 ps          met
Output setup (SS)     met              -6.7 ps
Hold func (FF)        met              -9.2 ps
Shift hold            -0.9 ps (TT)     -91.2 ps (scan_out ports)
Port skew (SS)        88.4 ps          64.1 ps
Slew pins (SS)        154              156
IR drop (VDD)         1.37 %           1.31 %
LVS                   8 shorts (r1)    pass
====================  ===============  ===============

The internal setup miss of run top-route-2 is gone with the per-SRAM write
selects. The misses left are of the kind the ECO stage repairs (hold and
setup within 10 ps, slew), except two. The partition scan outputs are
launched at the partition's ``lane_rclk`` pin, which in shift mode takes
``scan_clk`` well before the top's tree, and sign-off times them against the
top's mean arrival, so they need about 90 ps of hold padding at SS that the
flow's shift repair did not give them after routing. The port skew fell
from 88.4 to 64.1 ps with the SRAMs off the register tree, but the output
buffer's registers still spread beyond 5 % of the period. Flat timing,
flat clocks, the Gray-crossing report and the target scripts were not run
on this run.
