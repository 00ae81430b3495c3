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

1 Steps
=======

The steps, from ``build/full/times.txt`` of the release folder (times UTC,
on 2026-12-25 until midnight and on 2026-12-26 after it), are given in the
following table.

=====================  ======  ==========  ==========  ============================================
Step                   Result  Start       End         Note
=====================  ======  ==========  ==========  ============================================
build_iller_lane       PASS    22:53:35    23:24:22    31 minutes; detailed route 21 minutes
signoff_iller_lane     PASS    23:24:22    23:46:09    ``SIGNOFF PASS iller_lane: 28 passed``
build_iller_gpd        PASS    23:24:22    03:37:59    4 h 14 min; final ECO's second route 66 min
signoff_iller_gpd      PASS    03:37:59    04:23:25    ``SIGNOFF PASS iller_gpd: 30 passed``
project scripts        --      04:23:25    --          running when the session stopped
=====================  ======  ==========  ==========  ============================================

The partition's ``signoff run --release`` ended with ``SIGNOFF PASS
iller_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt,
levels, faults``, with ``lock`` passed (no locked file missing or changed).
The top's ended with ``SIGNOFF PASS iller_gpd: 30 passed; not applicable:
frozen, antenna, rebuilt, faults``, with ``lock`` and ``levels`` passed, in
45 minutes. Its figures equal those of run top-route-13's sign-off at
commit 6211948 in every figure of ``report.json`` except the mutant scores
(28 of 30 and 20 of 20, against 27 of 30 and 19 of 20) and the bench's
simulation time: setup +17.5 ps at SS, hold +6.6 ps at FF, 182.47 mW.

The project's scripts and self-tests had started when the session stopped,
which ends them. The next part runs the same ``make signoff`` in the same
folder, which keeps the four passed steps above.

2 Comparisons
=============

The partition's databases were compared by checksum with those of run
lane-route-4, which the build folder of run top-route-13 keeps. The
synthesized netlist, every database from ``2_floorplan`` to ``6_final``
and the final netlist and DEF are equal, except ``3_place.odb``, which
differs in 3 bytes while ``4_1_cts.odb`` and every later database are
equal again. The SPEF differs only in its ``*DATE`` line, and the GDS has
another checksum, which was not looked into.

The partition's sign-off figures equal those of run lane-route-4's
sign-off at commit 6211948 in every figure of ``report.json`` except the
mutant scores (29 of 30 and 19 of 20, against 28 of 30 and 14 of 20) and
the bench's simulation time (10.7 s, against 10.1 s). Setup is +13.6 ps,
hold +7.6 ps and power 8.248 mW, as before.

The top's databases from ``1_synth`` to ``6_final`` equal those of run
top-route-13 by checksum, except ``4_1_cts.odb``, which differs while
``4_cts.odb`` and every later database are equal. The final database,
netlist and DEF are equal, the SPEF differs only in its ``*DATE`` line, and
the GDS has another checksum, which was not looked into. The flow's final
report reads what run top-route-13's read: setup +17.53 ps at SS and hold
+6.62 ps at FF, with no negative slack.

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

