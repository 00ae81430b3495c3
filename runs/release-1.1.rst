.. ===========================================================================
.. release-1.1.rst  Release 1.1: make signoff from a clean checkout
.. ===========================================================================

=====================
Run release-1.1
=====================

Run release-1.1 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone
of commit 160576c under ``/work``, so that ``signoff lock`` finds the locked
limits, with a new build folder under ``/var/cache`` (no earlier results
copied in). It was started at 22:53:35 UTC on 2026-12-25 on this machine
(15 cores, 47 GB), with the thread counts of that commit: 6 for the
partition's flow, 8 for the top's, and 4 and 10 jobs for the two sign-off
runs. One CI run of the same commit (10.3 minutes, ``ci: 12 passed, 0
failed``) shared the machine at the start; nothing else that routes ran
beside it.

The run went in two parts. A session's stop ended the first part while the
project's scripts were running, after both levels' flows and sign-off had
passed. The second part is the same command in the same folder on the same
commit and tree, started at 04:36:13 UTC on 2026-12-26. It kept the four
passed steps and the five self-tests that had passed, ran the rest, and
ended at 05:05:38 with ``signoff: 18 passed, 0 failed`` (exit status 0,
29.4 minutes). No file of the flows' or sign-off's folders was written in
the second part: the files modified after 04:36:13 lie only in the
folders of the scripts (``checks``, ``flat``, ``gray_crossings``,
``targets``) and in ``full``, which holds the run's logs and times.

1 Steps
=======

The steps, from ``build/full/times.txt`` of the release folder (times UTC,
on 2026-12-25 until midnight and on 2026-12-26 after it), are given in the
following table. Steps that run side by side overlap. A step that the
first part's stop ended has its second-part times alone.

==========================  ======  ========  ========  ========================================
Step                        Result  Start     End       Note
==========================  ======  ========  ========  ========================================
*Part 1*
build_iller_lane            PASS    22:53:35  23:24:22  31 minutes; detailed route 21 minutes
signoff_iller_lane          PASS    23:24:22  23:46:09  ``SIGNOFF PASS iller_lane: 28 passed``
build_iller_gpd             PASS    23:24:22  03:37:59  4 h 14 min; final ECO's second route
                                                        66 min
signoff_iller_gpd           PASS    03:37:59  04:23:25  ``SIGNOFF PASS iller_gpd: 30 passed``
four-state-selftest         PASS    04:23:25  04:23:37
flat-clocks-selftest        PASS    04:23:37  04:23:59
flat-timing-selftest        PASS    04:23:25  04:24:47
gray-crossings-selftest     PASS    04:23:59  04:24:48
scan-d-proof-selftest       PASS    04:23:25  04:24:52
*Part 2*
targets-selftest            PASS    04:36:13  04:38:27
scan-d-proof                PASS    04:38:27  04:39:29
scan-shift-selftest         PASS    04:36:13  04:39:39
four-state                  PASS    04:36:13  04:44:40
flat-clocks                 PASS    04:39:39  04:53:37
targets                     PASS    04:53:37  04:54:09
flat-timing                 PASS    04:39:29  04:56:06
scan-shift                  PASS    04:36:13  05:02:08  top chains simulated in 1,421 s
gray-crossings              PASS    04:44:40  05:05:38
summary                     PASS              05:05:38  ``signoff: 18 passed, 0 failed``
==========================  ======  ========  ========  ========================================

The partition's ``signoff run --release`` ended with ``SIGNOFF PASS
iller_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt,
levels, faults``, with ``lock`` passed (no locked file missing or changed).
The top's ended with ``SIGNOFF PASS iller_gpd: 30 passed; not applicable:
frozen, antenna, rebuilt, faults``, with ``lock`` and ``levels`` passed, in
45 minutes. Its figures equal those of run top-route-13's sign-off at
commit 6211948 in every figure of ``report.json`` except the mutant scores
(28 of 30 and 20 of 20, against 27 of 30 and 19 of 20) and the bench's
simulation time: setup +17.5 ps at SS, hold +6.6 ps at FF, 182.47 mW.

In the first part, ``targets-selftest``, ``four-state``, ``scan-shift`` and
``scan-shift-selftest`` had started and were ended by the session's stop;
the second part ran them again from their start. The first part ran
from 22:53:35 to the session's stop shortly after 04:24:52, its last
record (about 5 h 31 min), and the second for 29 minutes.

2 Comparisons
=============

2.1 Databases and netlists
--------------------------

The partition's databases were compared by checksum with those of run
lane-route-4, which the build folder of run top-route-13 keeps. The
synthesized netlist, every database from ``2_floorplan`` to ``6_final``
and the final netlist and DEF are equal, except ``3_place.odb``, which
differs in 3 bytes while ``4_1_cts.odb`` and every later database are
equal again. The SPEF differs only in its ``*DATE`` line. The GDS has the
same size and another checksum; read record by record, it differs only in
the date records of the library and of its 96 structures (``BGNLIB`` and
``BGNSTR``), which hold the time of writing.

The top's databases from ``1_synth`` to ``6_final`` equal those of run
top-route-13 by checksum, except ``4_1_cts.odb``, which differs while
``4_cts.odb`` and every later database are equal. The final database,
netlist and DEF are equal, and the SPEF differs only in its ``*DATE``
line. The GDS, read record by record, differs only in the date records of
the library and of its 149 structures. The flow's final report reads what
run top-route-13's read: setup +17.53 ps at SS and hold +6.62 ps at FF,
with no negative slack. What differs in ``3_place.odb`` and ``4_1_cts.odb``
was not looked into, since the next database of each is equal.

2.2 Sign-off figures
--------------------

The partition's sign-off figures equal those of run lane-route-4's
sign-off at commit 6211948 in every figure of ``report.json`` except the
mutant scores (29 of 30 and 19 of 20, against 28 of 30 and 14 of 20) and
the bench's simulation time (10.7 s, against 10.1 s). Setup is +13.6 ps,
hold +7.6 ps and power 8.248 mW, as the README's table gives.

The top's sign-off figures equal run top-route-13's except the mutant
scores and the simulation time (section 1): setup +17.5 ps at SS and hold
+6.6 ps at FF in both modes, 182.47 mW, which are the README's figures.

2.3 The project's scripts
-------------------------

Each script's reports and logs were compared by ``diff`` with those that
the same scripts wrote on run top-route-13's databases, which the README's
figures come from. The following table gives the release's figures.

================  =====================================================  ==============================
Script            Release 1.1                                            Against run top-route-13
================  =====================================================  ==============================
flat timing       func setup +8.0 ps at SS, hold +6.6 ps at FF; shift    equal; the partition's reports
                  hold +6.6 ps at FF; no slew or capacitance miss;       equal byte for byte, the top's
                  every one of 18 ``scan_out`` ports timed               differ only in the named source
flat clocks       ``core_clk`` 466.8 ps and 54.4 ps at SS, 293.7 ps and  equal but for the named source
                  55.1 ps at FF; ``lane_rclk`` 252.4 ps and 10.9 ps at
                  SS, flat in the top
Gray report       50 crossings, worst 148.0 ps and 55.7 ps at SS, 77.6   equal but for the named source
                  ps and 31.8 ps at FF, all pass                         (``runs/gray_crossings.txt``)
targets           SLVT lane 1.8 %, top 2.4 %; utilization 57.7 % and     equal byte for byte
                  51.8 %; channels 9.61 um; M7 33.7 % in 55 stripes;
                  IR 1.64 % VDD and 1.62 % VSS in all
scan shift        2 lane chains (1,110 and 1,930 flip-flops) and 18      chains and traces equal; logs
                  top chains (up to 2,446), 0 of 256 bits wrong on       equal but for the checkout's
                  each                                                   path
four-state        no output unknown after any reset: lane 10 cases,      logs equal but for the
                  top running 10 cases and stopped 11                    checkout's path
scan D proof      SE = 1 in shift and 0 in func on 3,040 lane and        logs equal byte for byte
                  29,210 flat top flip-flops; 2 lane and 18 top
                  ``scan_in`` ports reach only SI pins
self-tests        all seven pass; each runs its script on bad inputs     all pass, as there
                  and expects it to fail
================  =====================================================  ==============================

The top's flat timing, flat clocks and Gray reports name their source: the
release's read sign-off's netlist and parasitics, and run top-route-13's
name the flow's final netlist and SPEF. Every other line is equal.

3 Top flow stages
=================

The duration of each stage of the top's flow, from the ``logs/*.time``
files of its build folder (wall time and peak memory), is given in the
following table. The last ECO stage's two sessions are listed apart.

=================  ==========  ========  ========  ======================================
Stage              Ended       Minutes   GB        Note
=================  ==========  ========  ========  ======================================
1_synth            23:25:05    0.7       0.2
2_floorplan        23:25:32    0.5       0.9
3_1_gpl            23:30:33    5.0       1.2
3_2_scan           23:30:53    0.3       0.8
3_place            23:35:35    4.7       2.7
4_1_cts            23:42:24    6.8       1.3
4_cts              23:43:25    1.0       1.3
5_1_grt            23:51:49    8.4       2.1
5_route            00:48:37    56.8      22.5      equal to run top-route-13's
5_2_eco            01:49:55    61.3      24.0      equal to run top-route-13's
5_3_eco_extract    01:53:04    3.1       1.1
5_3_eco            02:07:17    14.2      22.6      detailed route stopped on DRT-1231 at
                                                   ``u_apb.u_next_sequence.gray_count_reg[14]/SE``;
                                                   its stripped database equals run
                                                   top-route-13's
5_3_eco_reroute    03:12:47    65.5      22.5      second route in a session of its own,
                                                   0 violations; ``5_3_eco.odb`` equals
                                                   run top-route-13's
5_4_eco_extract    03:16:23    3.6       1.1
5_4_eco_vt         03:20:03    3.7       1.5       9 clock buffers and 35 drivers to a
                                                   faster flavour
5_4_eco_scan_hold  03:21:03    1.0       1.5       5 buffers to a slower flavour; ``5_4_eco.odb``
                                                   equals run top-route-13's
6_final            03:31:28    10.4      4.2       setup +17.53 ps at SS, hold +6.62 ps at FF
                                                   (the flow's extraction)
6_final_gds        03:32:06    0.6       1.4
=================  ==========  ========  ========  ======================================

The views, clock figures and checks after the GDS took the step to 03:37:59.
The three routing sessions (``5_route``, ``5_2_eco`` and the final ECO's
second route) took 3 h 4 min of the flow's 4 h 14 min.


4 Hand-off
==========

``make handoff RUN=release-1.1 LANE_COMMIT=160576c TOP_COMMIT=160576c``
ran in the release folder on the release's databases, from 05:05:52 to
05:42:25 UTC (36.5 minutes). Each level's manifest names run release-1.1
and commit 160576c for each of its 11 views. Its checks passed:

- views of ``iller_lane``: the abstract and 3 Liberty files read, ports
  agree with the pin order; 162 ports agree with the database; the model's
  624 port figures within 20 ps of flat timing, largest difference 6.1 ps.
- views of ``iller_gpd``: the abstract and 3 Liberty files read, ports agree
  with the pin order; 930 ports agree with the database; the model's 3,560
  port figures within 20 ps of flat timing, largest difference 13.8 ps.

Every view's checksum equals that of the same view in run top-route-13's
hand-off, the top's three timing models included, except the GDS and SPEF
of each level, whose differences are the dates of section 2.1. ``make
handoff-selftest`` then ran on the release's lane views (05:42 to 05:43):
each of its four bad inputs (a renamed Liberty pin, an abstract with all
of M7 blocked, a moved pin, a setup arc 50 ps longer) failed its check, as
it must.

5 Not run
=========

- ``make model`` (the protocol models) is not part of ``make signoff`` and
  was not run on the release commit; it last passed at commit a966f84,
  and the models are unchanged since.
- ``make ci`` did not run in the release folder. ``.ci/run`` passed on a
  clean clone of commit 160576c beside the run's start (see the
  introduction), and on the commit that records the run's end.
- The cause of the differences in the partition's ``3_place.odb`` and the
  top's ``4_1_cts.odb`` was not examined, since every later database of
  each level is equal.
- No gate-level simulation beyond sign-off's function checks and the
  project's four-state and scan shift simulations ran on the release's
  netlists.
