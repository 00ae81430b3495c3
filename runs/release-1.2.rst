.. ===========================================================================
.. release-1.2.rst  Release 1.2: make signoff from a clean clone
.. ===========================================================================

=====================
Run release-1.2
=====================

Run release-1.2 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone
of the project under ``/work``, so that ``signoff lock`` finds the locked
limits, with a build folder under ``/var/cache``. It is the release of the
RTL that mends the five defects of release 1.1. Four tries were made, each
in a session of its own on a machine of 15 cores with 47 GB. Nothing of the
first try's folder was used in the second. The third try used the second
try's folder, which had survived on the same machine, and kept its stages
by their content hashes. The fourth try ran on a new machine from an empty
folder and ended with both levels signed off and every project script
passing on commit cda8b89 (section 1). Its hand-off views and its
Gray-crossing record were made from the same folder in a later session
(section 1.4).

1 Fourth try
============

The fourth try ran on 2026-12-28 from 05:33 UTC on a new machine (15 cores,
AMD EPYC, 47 GB), in a clean clone of the project's head under ``/work``
with ``build`` linked by hand to an empty folder under ``/var/cache``. It
went in three parts, each restarted in the same folder on a new commit; the
flow's stages were kept by their content hashes, and the steps of ``make
signoff`` ran again on each new commit (times UTC).

====  =======  ========  ========  ===================================================
Part  Commit   Start     End       What ended it
====  =======  ========  ========  ===================================================
1     0cd2917  05:33:38  07:11:01  stopped by a script at the start of ``5_3_eco``, to
                                   take the final ECO's and the last ECO's mends
                                   (bbd3735, section 1.1); ``5_2_eco`` had ended
2     bbd3735  07:11:38  08:02     stopped by hand in ``6_final``, to take cda8b89
                                   (section 1.1); ``5_4_eco`` had ended
3     cda8b89  08:04:50  09:20:35  ended: ``signoff: 18 passed, 0 failed``
====  =======  ========  ========  ===================================================

The partition was built in part 1 (05:33:38 to 05:53:08), and its
``signoff run --release`` passed in each part (last in part 3, 08:04:52 to
08:24:35, ``SIGNOFF PASS iller_lane: 28 passed``, setup +15.1 ps, hold +8.6
ps, 8.21 mW). The top's ``5_2_eco.odb`` equals the third try's bit for bit
(MD5 ``5bdfd06a12d7c89d3c8480aada57baf7``) on the other machine.

1.1 Mends
---------

- Partition resets (commit bbd3735): the final ECO puts each
  ``lane_rst_n`` delay chain (five BUFx2, at least 55 ps at FF read on the
  chain alone) beside the cell that drives the partition pin, ahead of its
  input, so the cell that the flow sized for the wire around the partition
  keeps driving it. On this layout those cells are BUFx16f at six
  partitions and BUFx12f at partitions 2 and 7 (the ECO stage's); the
  chains read 65.2 to 69.6 ps at FF. In the third try the chain's last
  BUFx2 drove the wire: 302.1 and 305.3 ps at ``u_lane7/lane_rst_n`` and
  ``u_lane2/lane_rst_n`` on the routed extraction. On this try's final
  database the eight pins read 66.1 to 177.5 ps at SS (``report_slews``
  on ``6_final.spef``), and flat shift timing, which holds the removal of
  each partition's reset, passes at hold +7.4 ps at FF.
- Core setup (commit bbd3735): the final ECO's slew repair again put the
  BUFx24 ``wire12495`` into ``u_local_writer.buffer_count_reg[1]`` to
  ``head_reg[192..202]`` (+16.15 ps on its estimate), and the routed
  extraction read -3.72 ps at SS there. The last ECO's functional session
  now tries each combinational cell of the worst path of each endpoint
  under 5 ps in the next faster flavour and keeps the swap that gains the
  most: seven swaps (six OA211x2 and ``wire12495`` from RVT to LVT) took
  the worst setup from -3.72 to +10.64 ps at SS, and one swap was undone
  for its hold at FF (9.44 ps through the cell, 12.29 ps before).
- Commit cda8b89: that session's summary had read the first path group's
  slack, not the worst (it printed +37.67 ps before and after the swaps).
  It now sorts by slack; the swaps are the same, and part 3 ran again
  from ``5_4_eco``.

1.2 Stages
----------

The duration of each top stage, from the ``logs/*.time`` files (wall time
and peak memory), is given in the following table.

=================  ========  ========  ======  ==============================================
Stage              Ended     Minutes   GB      Note
=================  ========  ========  ======  ==============================================
5_route            06:43:02                    part 1; the top's flow from 05:53:08
5_2_eco_extract              2.1       1.1
5_2_eco                      3.4       2.5
5_2_eco_reroute    07:11:01  22.5      25.5    2,836, 154, 105, 1 and 0 violations
5_3_eco_extract              3.2       1.1     part 2: setup +15.9 ps, hold -0.7 ps
5_3_eco                      5.6       2.6     171 nets changed, 289 at gcell lines
5_3_eco_reroute    07:49:39  29.2      25.6    8,194, 288, 171 and 0 violations
5_4_eco_extract              3.2       1.1     part 3 (the same in part 2)
5_4_eco_vt                   3.0       1.5     7 setup swaps, -3.72 to +10.64 ps
5_4_eco_scan_hold            0.9       1.5     32 swaps; ``scan_out[0]`` +8.5 ps
6_final            08:17:39  6.9       4.2     setup +6.92 ps, hold +7.42 ps
=================  ========  ========  ======  ==============================================

1.3 Sign-off and scripts
------------------------

The top's ``signoff run --release`` ran from 08:24:35 to 09:03:29 and ended
with ``SIGNOFF PASS iller_gpd: 30 passed; not applicable: frozen, antenna,
rebuilt, faults``. Its figures: setup +13.5 ps at SS
(``u_local_writer.buffer_count_reg[1]`` to ``head_reg[192]``), output
setup +6.9 ps (``scan_out[0]``), hold +7.4 ps at FF in both modes, shift
output hold +8.7 ps at ``scan_out[0]``, worst slew 299 ps against 320,
IR drop 1.31 % VDD and 1.28 % VSS, 181.51 mW, record passing. Beside and
after it the project's scripts passed (``signoff: 18 passed, 0 failed``):
the four-state and scan shift simulations, the scan D proof, every
self-test, flat timing (func setup +13.5 ps at SS, hold +7.4 ps at FF;
shift hold +7.4 ps at FF), flat clocks (``core_clk`` 475.9 ps and 66.3 ps
at SS, 302.5 ps and 65.1 ps at FF; lanes 146.0 ps and 10.0 ps at FF), the
Gray report (every crossing within 450 ps and 100 ps at both corners) and
the targets (top SLVT 2.3 %, IR 1.60 % and 1.62 % in all).

``runs/release-1.2.png`` is this try's final database of the top.

1.4 Hand-off, Gray record and a slew probe
------------------------------------------

In a later session on the same machine, on 2026-12-28 from 15:00 UTC, the
fourth try's folder was still there, and two clean clones of commit
ab3112b (which changes documents only after cda8b89) had ``build`` linked
to it. Both commands build no flow stage.

- ``make handoff RUN=release-1.2 LANE_COMMIT=cda8b89 TOP_COMMIT=cda8b89``
  ran from 15:00:27 to 15:20:36 and passed every check: each level's views
  read and agree with its pin order (162 lane ports, 930 top ports), each
  pin order agrees with its database, and the models agree with flat
  timing within 20 ps (lane: 624 port figures, largest difference 5.8 ps;
  top: 3,560, largest 13.6 ps). ``make handoff-selftest`` then saw each
  check fail on its bad input. The check summary and the two manifests
  are in ``runs/release-1.2-handoff.txt``.
- ``make gray-crossings-record RUN=release-1.2`` ran from 15:00:27 to
  15:12:50 and wrote ``runs/gray_crossings.txt`` from sign-off's netlists
  and parasitics of both levels: 50 crossings, all within 450 ps and 100
  ps; the worst are 152.8 ps of delay and 61.8 ps of skew at SS and 80.1
  ps and 34.8 ps at FF, all on the partition's PRBS error counter.
- A probe, not a committed check: OpenROAD on the top's ``6_final.odb``
  with its ``6_final.spef`` at both corners read the transition at every
  input pin of the eight partitions but the unread ``reg_wdata[31:3]``
  (432 pins). The worst is 223.9 ps at ``u_lane6/lane_rxd[10]``, against
  the partition view's 250 ps.

2 Third try
===========

The third try ran on 2026-12-27 from 16:18 UTC in a clean clone of the
project's head under ``/work``, with ``build`` linked by hand to the
second try's folder. Its flow stages up to ``5_1_grt`` and the partition's
stages were kept by their content hashes. The ECO stage ``5_2_eco`` ran
again, since its hash covers ``eco_reroute.tcl``, which commit 5c7398e had
changed, and its database equals the second try's bit for bit (MD5
``5bdfd06a12d7c89d3c8480aada57baf7`` both times). The run went in three
parts, each restarted in the same folder on a new commit (times UTC).

====  =======  ========  ========  ===================================================
Part  Commit   Start     End       What ended it
====  =======  ========  ========  ===================================================
1     d482997  16:18:50  17:10:39  stopped by a script at the start of ``5_3_eco``, to
                                   take the final ECO's mend of DRT-1231 (2ce77c0,
                                   section 2.1); ``5_2_eco`` had ended (0 violations)
2     2ce77c0  17:10:48  19:46:48  ended: ``signoff: 17 passed, 1 failed``, the top's
                                   sign-off failing on slack, electrical and record
                                   (section 2.2)
3     0a12ccd  19:47:55  22:05     stopped by the session's landing, after the top's
                                   sign-off (``SIGNOFF FAIL iller_gpd``: slack,
                                   electrical, record; section 2.3) and in flat
                                   timing, flat clocks and the Gray report
====  =======  ========  ========  ===================================================

2.1 The final ECO's route and DRT-1231
--------------------------------------

In the second try the final ECO's route of its 109 changed nets stopped on
``[ERROR DRT-1231] Pin u_sequencer.buffer_data_reg\[2\]\[96\]/D does not
have access point`` in its third iteration. The router raises DRT-1231 in a
worker when a pin is one of the worker's terms and none of the pin's
access points lies inside the worker's route box (``initNet_term_helper``
of the detailed router, read in its source). That run's databases show the
cause: net ``_08545_`` ran on M2 from x = 304.029 to 304.380 um, was split
at x = 304.380 um, which is a gcell line (gcells of 0.570 um from 0), and
went on to the pin's one access point at 304.389 um; the pin's M2 shape
spans 304.358 to 304.510 um. The worker whose box ended at the line held
the first piece, which ends on the pin, and so took the pin as a term, but
no access point. The wire was the same in ``5_route`` and ``5_2_eco``; in
those routes no worker with that box edge had had a violation near it.

From commit 2ce77c0 the final ECO also removes the wires of every net
whose kept wire, via or segment, overlaps a pin shape of its own net on the
same layer at a gcell line, and routes them with the changed nets
(``reports/5_3_eco_gcell_line_nets.txt``). On the second try's database
the check found 288 such nets, one a clock net (``sram_clock_12_net``),
``_08545_`` among them, in about 80 s. In part 2 the final ECO made the same
repair as in the second try (109 changed nets), removed the wires of 288
more, and its route in a session of its own ended with 0 violations after
four iterations (5,239, 186, 103 and 0 violations) in 38.0 minutes, of
which the router's own run was 32.0 minutes.

2.2 Part 2: stages and sign-off
-------------------------------

The duration of each stage of part 2 and the stage before it, from the
``logs/*.time`` files (wall time and peak memory), is given in the
following table.

=================  ========  ========  ======  ==============================================
Stage              Ended     Minutes   GB      Note
=================  ========  ========  ======  ==============================================
5_2_eco_extract    16:23:01  4.1       1.1     part 1
5_2_eco            16:29:02  6.0       2.5     389 nets changed, as in the second try
5_2_eco_reroute    17:10:29  41.4      25.6    2,836, 154, 105, 1 and 0 violations
5_3_eco_extract    17:14:41  3.8       1.1     part 2: setup +15.9 ps, hold -0.7 ps
5_3_eco            17:20:59  6.3       2.6     109 nets changed and 288 at gcell lines
5_3_eco_reroute    17:58:59  38.0      25.2    0 violations
5_4_eco_extract    18:02:14  3.2       1.1
5_4_eco_vt         18:05:42  3.5       1.5
5_4_eco_scan_hold  18:06:47  1.1       1.5
6_final            18:15:24  8.6       4.2     setup -18.9 ps, hold +7.4 ps
6_final_gds        18:15:54  0.4       1.4
=================  ========  ========  ======  ==============================================

The partition's ``signoff run --release`` passed again (17:10:51 to
17:40:57, ``SIGNOFF PASS iller_lane: 28 passed``). The top's ran from
18:20:53 to 19:20:32 and ended with::

    SIGNOFF FAIL iller_gpd (not signed off): 27 passed; failed: slack, electrical, record;
      not applicable: frozen, antenna, rebuilt, faults
    fail output_setup/func/SS: -0.018918 ns (at least 0), u_lane0/scan_out[0] to scan_out[0]
    fail slew/func/SS: 1 pins over; worst u_lane2/lane_rxd[16] 0.2574 ns (at most 0.25)
    fail slew/shift/SS: 1 pins over; worst u_lane2/lane_rxd[16] 0.2574 ns (at most 0.25)
    fail setup_slack_ns: -0.018918, recorded as 0.017192 (within 0.0178)

Its other groups passed, DRC, routing, IR, power (181.52 mW), the
function checks and mutants among them. Beside it and after it the
project's scripts all passed on that layout: the four-state and scan shift
simulations, the scan D proof, every self-test, flat timing (func setup at
SS +2.8 ps, hold at FF +7.4 ps), flat clocks, the Gray report and the
targets (top SLVT 2.3 %, IR 1.60 % and 1.62 % in all).

The two failures have these causes.

- ``scan_out[0]``: the last ECO's shift-mode session found the port 20.3
  ps short of hold at FF and took 12 buffers of its path to the slower
  flavour, to +14.4 ps. The same buffers carry the port's functional path,
  whose setup at SS went from +125.8 ps (read on the final ECO's routed
  extraction) to -18.9 ps: a BUFx2 from SLVT to RVT adds about 12.9 ps at
  SS for 3.8 ps at FF. From commit e263640 ``eco_vt.tcl`` writes each
  output port's functional setup slack at SS, and ``eco_scan_hold.tcl``
  tries every slower flavour of every buffer of the port's own path at each
  step, keeps the swap that gains the most hold at FF for each picosecond
  of delay at SS, and stops at the hold target (14 ps) or where the setup
  slack would drop under 5 ps. Run on part 2's database in a folder of its
  own, it gave ``scan_out[0]`` +8.4 ps of hold (20 swaps, 5.6 ps short of
  the target) and +8.1 ps of functional setup by a separate functional
  timing session, and ``scan_out[2]`` +14.2 and +6.2 ps.
- ``u_lane2/lane_rxd[16]``: the port buffer ``input290`` (BUFx2) drives
  the partition pin over 70 um of wire, 274.6 ps against the partition
  view's 250 ps already on the ECO stage's routed extraction, with five
  more partition inputs between 252 and 262 ps; the final ECO's
  ``repair_design`` left them, and the last ECO's faster flavour brought
  it to 257.4 ps. From commit 0a12ccd the final ECO takes each buffer that
  drives a partition input alone one size up at a time until the pin is
  under 225 ps (90 % of the limit). Run on the second ECO's database in a
  folder of its own, it sized 34 drivers from BUFx2 to BUFx3 (the worst
  pin then 218.3 ps on the extraction), and the stage changed 177 nets.

The core paths were also thin after the final ECO's route: on its routed
extraction, before the last ECO, ``u_local_writer.head_reg[134]/D`` read
-17.5 ps at SS, against +34.8 ps before the final ECO. The final ECO's
slew repair had put a BUFx24 (``wire12495``) into that path, and its
estimate from the placement read the path as met (+16.15 ps in all). The
last ECO's faster flavour for drivers near the slew limit took that
buffer to SLVT, and the final stage read +2.8 ps. This is left as it is
and listed in section 5.

2.3 Part 3
----------

Part 3 ran on commit 0a12ccd from 19:47:55. The partition's stages were
kept, and its ``signoff run --release`` passed again (19:47:58 to
20:18:54, ``SIGNOFF PASS iller_lane: 28 passed``). The top's flow started
again at ``5_3_eco``:

- The final ECO made part 2's repair, sized 34 port buffers of partition
  inputs from BUFx2 to BUFx3 (``u_lane2/lane_rxd[16]`` from 274.6 ps to
  216.1 ps on the routed extraction that followed), changed 177 nets and
  removed the wires of the same 288 nets at gcell lines (setup +16.15 ps
  and hold +8.32 ps after the repair, on the extraction with the new nets
  estimated from the placement). Its route in a session of its own ended
  with 0 violations (8,447, 280, 169 and 0 after each iteration) in 41.1
  minutes (19:59 to 20:40:09).
- The last ECO's shift session took ``scan_out[0]`` from -20.3 to +8.4 ps
  of hold at FF with 20 swaps, stopping 5.6 ps short of its 14 ps target
  where the port's functional setup at SS reached +7.5 ps (from +125.5),
  and ``scan_out[2]`` from -1.4 to +13.6 ps (setup +53.6 to +7.0 ps).
- The final stage (ended 20:58:04) reads hold +7.42 ps at FF and setup
  -3.94 ps at SS (TNS -12.2 ps), on seven paths from
  ``u_local_writer.buffer_count_reg[1]`` to ``u_local_writer.head_reg[192]``
  to ``[202]``, through the BUFx24 that the final ECO's slew repair puts
  into them (section 2.2, where the same paths read +2.8 ps).
- The last ECO's functional session leaves ``u_lane7/lane_rst_n`` and
  ``u_lane2/lane_rst_n`` at 254.9 and 253.7 ps against the partition's
  250 ps after their drivers' faster flavour. Those drivers are the last
  of the five delay buffers that the final ECO puts on each partition's
  reset: its estimate from the placement read 56.3 ps at both pins, which
  the 225 ps of the new sizing step does not reach, and the routed
  extraction read 302.1 and 305.3 ps before the swap.

The top's ``signoff run --release`` ran from 21:05:06 to 21:57:06 and ended
with::

    SIGNOFF FAIL iller_gpd (not signed off): 27 passed; failed: slack, electrical, record;
      not applicable: frozen, antenna, rebuilt, faults
    fail slew/func/SS: 2 pins over; worst u_lane7/lane_rst_n 0.2549 ns (at most 0.25),
      u_lane2/lane_rst_n 0.2537 ns (at most 0.25)
    fail setup/func/SS: -0.003936 ns (at least 0), u_local_writer.buffer_count_reg[1]/QN
      to u_local_writer.head_reg[198]/D; 6 of 11334 endpoints miss, by 0.01216 ns in all
    fail setup_slack_ns: -0.003936, recorded as 0.017192 (within 0.0178)

Output setup and shift-mode output hold passed in it, and so did every other
group, DRC, LVS, routing, IR and power among them. The simulations, the
scan D proof, the targets and every self-test passed beside and after it;
flat timing, flat clocks and the Gray report were still running when the
session's landing stopped the run.

3 Second try
============

The second try started at 10:18:20 UTC on 2026-12-27 on a clean clone of
commit 1536428, with 6 threads for the partition's flow, 14 for the top's
(commit 1ec6626) and 4 and 10 jobs for the two sign-off runs. Its top flow
stopped in the ECO stage ``5_2_eco`` four times; each time the stage was
mended, the clone was taken to the new commit, and ``make signoff`` was
started again in the same folder. A new commit starts the steps afresh,
and the flow's stages whose inputs are unchanged are kept by their content
hashes, so every part rebuilt only ``5_2_eco`` and what follows it, and
ran the partition's sign-off again beside it. The parts are given in the
following table (times UTC).

====  =======  ========  ========  ===================================================
Part  Commit   Start     Stopped   What stopped it
====  =======  ========  ========  ===================================================
1     1536428  10:18:20  12:15     ``5_2_eco``: repair stopped with EST-0104
                                   (inconsistent parasitics state); the steps
                                   after it failed on the missing database
2     79c23e1  12:26:34  12:53     stopped by hand: the route of the changed nets, in
                                   the stage's session, at 1,319,431 violations at
                                   80 % of its first iteration (26 GB)
3     f078110  12:55:01  12:55     stopped by hand at once, to give the new session a
                                   fall-back
4     e43c5f1  12:56:00  13:18     stopped by hand: the same route in a session of its
                                   own, at 580,865 violations at 20 % of its first
                                   iteration, as in part 2 at that point
5     f94fce9  13:18:38  14:04     ``5_2_eco``: every signal wire but the clock nets'
                                   removed and routed again in a session of its own;
                                   63,302 violations after the first iteration, then
                                   DRT-0206 (checkConnectivity error) on the kept wire
                                   of clock net ``clknet_6_55_0_core_clock``
6     2c6dca0  14:13:52  15:58     ``5_3_eco``: its route stopped on DRT-1231 in the
                                   third iteration; the fall-back to a whole-design
                                   route failed at once (section 3.3)
====  =======  ========  ========  ===================================================

Parts 2 to 5 share one cause, which ``eco_extract.tcl`` already names for
the final ECO: an extraction drops the detailed router's patches from the
database in memory. Up to commit f94fce9 the ECO stage extracted its
parasitics in the stage's own session and then wrote that database for the
route, so every wire that the route kept had lost its patches. From commit
2c6dca0 the ECO stage reads a SPEF that a session of its own extracts, as
the final ECO does, and both ECO stages route the nets that they changed
in a session of their own, keeping every other wire. Part 6 repaired the
same database in the same way as parts 2 to 5 (the same 389 changed nets),
and its route stood at 541 violations at 20 % of its first iteration,
against 580,865 in part 4. The partition's database, with one net in a
hundred stripped of its wire and no extraction, also routed as expected
in a session of its own (section 3.4).

3.1 Steps
---------

The steps of part 6, from ``build/full/times.txt`` of the release folder
(times UTC on 2026-12-27), are given in the following table. Parts 1 and 5
had passed the partition's sign-off with the same result.

==========================  =======  ========  ========  ========================================
Step                        Result   Start     End       Note
==========================  =======  ========  ========  ========================================
build_iller_lane            PASS     14:13:53  14:13:56  every stage kept from part 1
signoff_iller_lane          PASS     14:13:56  14:45:10  ``SIGNOFF PASS iller_lane: 28 passed``
build_iller_gpd             FAIL     14:13:56  15:57     ``5_3_eco_reroute``, section 3.3; the
                                                         run was stopped at 15:58
==========================  =======  ========  ========  ========================================

The partition's ``signoff run --release`` ended with ``SIGNOFF PASS
iller_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt,
levels, faults``, with ``lock`` and ``record`` passed. Its figures equal
those of run lane-route-5 in ``runs/signoff.csv`` (setup +15.1 ps at SS,
hold +8.6 ps at FF, 13,509 cells, 2,252.6 um2 of cells, 60,368 um of
wire), except power: 8.205 mW on the workload's activity, against 8.262 mW
recorded, within the 2 % that ``record`` allows. The partition's flow in
part 1 took 29 minutes (10:18:20 to 10:47:38, detailed route 20.4
minutes) and reports setup +15.15 ps and hold +8.56 ps on its own
extraction, as in run lane-route-5.

3.2 Top flow stages
-------------------

The duration of each stage of the top's flow, from the ``logs/*.time``
files of its build folder (wall time and peak memory), is given in the
following table. Stages up to ``5_route`` ran in part 1; their figures at
global route equal those of the first try's, on 14 threads against 8.

=================  ========  ========  ======  ==============================================
Stage              Ended     Minutes   GB      Note
=================  ========  ========  ======  ==============================================
1_synth            10:48:22  0.7       0.2     part 1
2_floorplan        10:48:50  0.5       0.9
3_1_gpl            10:55:36  6.8       1.1
3_2_scan           10:55:58  0.4       0.8
3_place            11:00:10  4.2       2.6
4_1_cts            11:07:42  7.5       1.3
4_cts              11:08:51  1.1       1.3
5_1_grt            11:17:54  9.1       2.0     setup +27.8 ps, hold +15.0 ps (estimate)
5_route            12:10:59  53.1      25.0    0 violations
5_2_eco_extract    14:19:11  5.2       1.1     part 6
5_2_eco            14:24:36  5.4       2.5     repair; 389 nets changed
5_2_eco_reroute    15:09:17  44.7      25.6    route of the changed nets, 0 violations
5_3_eco_extract    15:12:57  3.7       1.1     setup +15.9 ps, hold -0.7 ps (one endpoint)
5_3_eco            15:17:46  4.8       2.5     repair; 109 nets changed
5_3_eco_reroute    15:57     35        -       DRT-1231 in the third iteration
=================  ========  ========  ======  ==============================================

On 14 threads the top's detailed route took 53.1 minutes against 97.9 on
8 in the first try, and its first iteration 16 minutes. The ECO stage took
55.3 minutes in all against 98.8, its route of the changed nets 44.7
minutes, of which the router's own run was 37.9 minutes in five iterations
(2,836, 154, 105, 1 and 0 violations after each). A route of a few
nets costs nearly as much as a route of all of them, since the router's
first iteration visits the whole design (section 3.4).

3.3 ECO stage
-------------

The ECO stage's figures in part 6, from its log and reports (parts 2, 4
and 5 had made the same repair):

- On the routed extraction, before repair: setup +10.93 ps at SS, hold
  -14.86 ps at FF (TNS -44.8 ps), as in the first try.
- 4,441 core registers, mean clock arrival 423.6 ps at SS; three late
  branches rebuilt (``clkbuf_6_33_0``, ``clkbuf_6_46_0`` and
  ``clkbuf_6_47_0`` of ``core_clock``, with 15, 5 and 9 leaves).
- ``repair_design``: 109 slew violations, 10 cells resized, 64 buffers in
  108 nets; no setup violation; 125 hold endpoints and 60 hold buffers.
- After repair and legalization, on the extraction with the new nets
  estimated from the placement: setup +17.08 ps, hold +10.03 ps.
- 389 nets changed.
- The route of the changed nets in a session of its own (part 6) ended
  with 0 violations.
- On the new database's own extraction (``5_3_eco_unrepaired``): setup
  +15.89 ps at SS, hold -0.74 ps at FF on one endpoint.

The final ECO then delayed each partition's ``lane_rst_n`` by 104.1 to
125.0 ps at FF in five buffers and each chain-1 ``scan_in`` by 48.4 to
58.9 ps in three, gave branch ``clkbuf_6_46_0_core_clock`` (69.0 um from
its parent) a parent of its own, found no far clock pin and no wide net,
inserted 7 slew buffers in 45 nets and repaired 10 hold endpoints (setup
+16.15 ps and hold +8.32 ps after the repair, new nets estimated from the
placement), and changed 109 nets. Its route in a session of its own
ended its first iteration with 829 violations and stopped in its third
(15:57) on a pin without access point::

    [ERROR DRT-1231] Pin u_sequencer.buffer_data_reg\[2\]\[96\]/D does not have access point

The session then removed every signal wire but the clock nets' (37,376
nets cleared, 673 clock nets kept) and wrote ``5_3_eco_full_reroute.odb``
for the whole-design route, but it ended with an error (``invoked
"return" outside of a proc``), so the stage failed before that route. The
fall-back's ``return`` stood at the top level of ``eco_reroute.tcl``;
commit 5c7398e replaces it with a branch, and has not run. The route of
the changed nets in a session of its own thus still stops on DRT-1231 in
the final ECO, as the same route in the stage's own session did from run
top-route-10 on, only later in the route.

3.4 Route of a few nets on the partition
----------------------------------------

On the partition's routed database (``5_route``), one signal net in a
hundred (133 of 13,346) lost its wire, the global router laid fresh
guides, and ``detailed_route -droute_end_iter 1`` ran in a session of its
own on 2 threads. The first iteration ended with 141 violations (153 after
its repair) and took 15.7 minutes and 29.5 CPU minutes; the partition's
full route took 32 CPU minutes in its first iteration (``5_route``). A
route of a few nets thus costs about as much in its first iteration as a
route of all of them, since that iteration visits the whole design.

4 First try
===========

The first try was started at 04:10:32 UTC on 2026-12-27 on a clean clone
of commit 52a07e7, with 8 threads for the top's flow. The partition was
built in 40 minutes (detailed route 29 minutes) with the flow figures of
run lane-route-5, and its ``signoff run --release`` ended with ``SIGNOFF
PASS iller_lane: 28 passed`` (lock and record passed; power 8.205 mW
against 8.262 mW recorded, within the 2 % that ``record`` allows). The
top's flow passed its detailed route (97.9 minutes, 0 violations) and its
ECO stage (98.8 minutes, a fresh route of the whole design, 0 violations),
and the session's stop ended it in the final ECO's detailed route. Two
earlier tries on commits 2ef4543 and 52a07e7, in the session before, were
stopped by memory (two top flows in detailed route) and by the end of
their machine.

5 Not run and open
==================

- ``scan_out[0]`` reaches +8.5 ps of shift hold at FF on the flow's
  extraction (+8.7 ps at sign-off), against the last ECO's target of 14
  ps, which allows for sign-off's extraction reading up to 5.8 ps less
  (run top-route-12); the last ECO stops there to keep 5 ps of the port's
  functional setup (+6.9 ps at sign-off).
- The 29 drivers of the partitions' unread ``reg_wdata[31:3]`` pins stay
  over 320 ps (413.5 to 1,517.2 ps after the last ECO's faster flavour),
  with no load and no limit.
- ``make model`` (the protocol models) is not part of ``make signoff``; it
  last passed at commit a966f84, and the models are unchanged since.

6 Time of the whole run on this machine
=======================================

On the fourth try's machine the steps took about 3 h 30 min in all,
measured in its parts: the partition 19.5 minutes to GDS and its sign-off
19 to 28 minutes beside the top's flow; the top's flow 50 minutes to the
end of its detailed route, the ECO stage 28, the final ECO 38, the last
ECO, the final stage, the GDS and the clock figures 20; the top's sign-off
39 minutes with the simulations, the scan D proof and the self-tests
beside it; and flat timing, flat clocks, the Gray report and the targets
17 minutes after it. On the machines of the earlier tries the same steps
took about 5 h 20 min (the partition 29 minutes, the top's flow 83, the
ECO stage 52, the final ECO 48 to 52, the top's sign-off 60, the scripts
26). A later part in the same folder keeps the stages whose inputs have
not changed.
