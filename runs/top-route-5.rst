.. ===========================================================================
.. top-route-5.rst  Top level fifth pass, second ECO repair on global routes
.. ===========================================================================

=====================
Run top-route-5
=====================

The machine was replaced after run top-route-4, and its build folder went
with it. Both levels were built again from committed files: ``make lane``
(6 threads, inputs unchanged since commit 6a3a5eb) and ``make top`` (8
threads, commit 12f48d4). The lane repeated run lane-route-4 exactly
(``SIGNOFF PASS iller_lane``, 28 passed, setup +13.6 ps, hold +7.6 ps, lane
clock skew 10.9 ps at SS), now signed off in the same build folder as the
top. The top repeated run top-route-4 up to the ECO's detailed route, with
the same figures at every stage (placement +12.08/+1.76 ps, clock tree
+20.21/+12.95 ps, global route +21.63/+12.26 ps, ECO input -133.34/-3.79
ps on the extracted wires). Its only change is the ECO's second repair on
the global router's wires (commit 0bb3b11).

The ECO's first repair, on the extracted wires, is as in run top-route-4:
115 slew pins (86 buffers), 119 setup endpoints, 126 hold endpoints (184
buffers), 2 late branches rebuilt, 929 nets changed. After the whole design
was routed globally again, every net had the global router's wire, and the
timing then read (``5_2_eco_grt_unrepaired``)::

    worst slack max -11.02   u_memory.read_bank_reg[0] to u_sequencer.buffer_data_reg[0][161]
    worst slack min -18.52

The setup miss is the one that sign-off found in run top-route-4 (-6.5 ps),
hidden from the first repair because the nets it had made had no
parasitics. The second repair found 95 slew pins (123 buffers), 2 setup
endpoints and 43 hold endpoints (23 buffers), and reached +16.70 / +10.16
ps on the global router's wires. The detailed route ended with 0
violations. This machine took 4,451 s for the detailed route of
``5_route`` (2,422 s in run top-route-4) and 5,823 s for the ECO stage.

The final stage's extraction gave (``6_final.summary.txt``)::

    worst slack max   7.99   (SS)   u_memory.read_bank_reg[1] to u_sequencer.buffer_data_reg[0][122]
    worst slack min  -3.83   (FF)   tns -17.18
    max slew         105 pins over 320 ps, worst _52275_/B 382.5 ps
    design area      47,253 um2

against -6.53 ps, -30.5 ps and a worst slew of 461.9 ps (sign-off) in run
top-route-4. Clock figures (``6_clock_figures.txt``): ``core_clk`` 355.6 /
395.2 / 480.9 ps at SS with 71.2 ps skew, 206.2 / 229.8 / 296.2 ps at FF
with 58.5 ps. The latest register still arrives 85.7 ps after the mean at
SS.

The late registers are the south edge's replay registers. At the clock
tree stage their leaves (``clkbuf_leaf_309`` to ``_320``, x = 302 to 347
um, y = 4 to 28 um) hung on two branch buffers stacked at (278, 18): the
stage from the branch's output (396 ps) to the leaf's output (483 ps) took
87 ps, about twice the others, for the 25 to 70 um of wire from the branch
to each leaf. The ECO's rebuild moves the branch buffers to their leaf
groups, which moves that wire up one level without taking it off the
path, so these registers stay as late (23 of 1,063 port registers were
over 35 ps late at the clock tree stage). The fix lies in the tree: the
leaves need their clock one stage higher or the branch placed among them
at the tree stage, with the tree balanced around it. It is not yet made.

``signoff run signoff/iller_gpd.toml -j 10 --record`` was run on the final
database (58 minutes). Its groups::

    PASS  lock, size, structure, design, bench, equiv, coverage, crossings,
          gatesim, mutants, power, lvs, placement, grid, parasitics, corners,
          rtl, ir, macros, exceptions, constrained, sdc
    FAIL  slack        hold/func/FF and hold/shift/FF -3.8 ps, 10 endpoints,
                       u_link_writer.g_write_select[0].select_reg to SRAM addr_in[7];
                       setup passes in both modes at every corner, TT hold passes;
                       two pending rows of run top-route-3 fail as stale (removed)
    OPEN  electrical   slew 64 pins at SS (43 TT, 90 FF), worst _52275_/B 0.3825 ns
    FAIL  clocks       port_skew/func/SS 55.7 ps against 44.4 (23 of 1061 port
                       registers, worst u_sequencer.slot_data_reg[0][93]);
                       slew/TT 78.4 ps against 60 at u_apb.reg_sel_reg[1]/CLK

The later groups: drc PASS (3 of 3, 3,171 s), routing PASS, goals PASS;
levels and record failed only on stale pending rows of earlier runs
(``iller_gpd:levels:iller_lane`` and ``iller_gpd:record``: "nothing fails
under the pending row"), which are removed; the record group wrote 15
figures to ``runs/signoff.csv``. Verdict as run: ``SIGNOFF FAIL iller_gpd
(not signed off): 25 passed; failed: slack, clocks, levels, record; open:
electrical``. With the stale rows gone, every item that still fails has a
row in ``signoff/pending``; the design is not signed off.
Project scripts on the same databases: ``make scan-d-proof`` passes;
``make flat-timing`` fails: func setup +8.0 ps and hold +26.5 ps at SS,
func hold -3.8 ps at FF (the SRAM endpoints above), shift hold -37.2 ps at
SS and -33.8 ps at FF on the removal of ``lane_rst_n[7]`` at
``u_lane7/u_clock.u_lane_port_reset`` (2 endpoints; lane 6 +12.9 ps).
Sign-off times the top on the lane's views and does not see that path.
Flat clocks, the Gray-crossing report and the target scripts had not run.

Slew: most pins over the limit lie on ``net6213``, one BUFx24 that drives
136 OA211x2 inputs over a long wire (the ECO input's worst setup net too);
repair_design kept it as one net. It needs a tree of its own at
placement.

.. image:: iller_gpd_final.png

The picture is the final database of this run, drawn by
``flow/common/picture.py``.
