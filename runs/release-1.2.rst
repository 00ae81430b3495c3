.. ===========================================================================
.. release-1.2.rst  Release 1.2: make signoff from a clean clone
.. ===========================================================================

=====================
Run release-1.2
=====================

Run release-1.2 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh
clone of commit 52a07e7 under ``/work``, so that ``signoff lock`` finds the
locked limits, with a new build folder under ``/var/cache`` (no earlier
results copied in). Commit 52a07e7 holds the RTL that mends the five
defects of release 1.1 and the testbench that checks the fifth. The run
was started at 04:10:32 UTC on 2026-12-27 on a machine of 15 cores at
2.0 GHz and 47 GB, with the thread counts of that commit: 6 for the
partition's flow, 8 for the top's, and 4 and 10 jobs for the two sign-off
runs. One CI run of commit 705511c (7 threads, 15.5 minutes, ``ci: 12
passed, 0 failed``) shared the machine in the first half hour of the top's
detailed route; nothing else that routes ran beside it.

The run has not ended. The session that started it stopped while the top's
flow was in stage ``5_3_eco``, and with it the run. ``make signoff`` started
again in the same folder on the same commit keeps the steps that passed and
the flow stages whose inputs are unchanged, so the run goes on from that
stage in a second part.

1 Steps of the first part
=========================

The steps, from ``build/full/times.txt`` of the release folder (times UTC
on 2026-12-27), are given in the following table.

==========================  =======  ========  ========  ========================================
Step                        Result   Start     End       Note
==========================  =======  ========  ========  ========================================
build_iller_lane            PASS     04:10:32  04:50:47  40 minutes; detailed route 29 minutes
signoff_iller_lane          PASS     04:50:47  05:25:45  ``SIGNOFF PASS iller_lane: 28 passed``
build_iller_gpd             stopped  04:50:47            in ``5_3_eco`` at the session's stop
==========================  =======  ========  ========  ========================================

The partition's ``signoff run --release`` ended with ``SIGNOFF PASS
iller_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt,
levels, faults``, with ``lock`` and ``record`` passed. Its figures equal
those of run lane-route-5 in ``runs/signoff.csv`` (setup +15.1 ps at SS,
hold +8.6 ps at FF, 13,509 cells, 2,252.6 um2 of cells, 60,368 um of
wire), except power: 8.205 mW on the workload's activity, against 8.262 mW
recorded, within the 2 % that ``record`` allows. The partition's flow
reports setup +15.15 ps and hold +8.56 ps on its own extraction, as in run
lane-route-5. The build folder of run lane-route-5 was on a machine that
has since been replaced, so no database of it could be compared by
checksum.

2 Top flow stages of the first part
===================================

The duration of each stage of the top's flow, from the ``logs/*.time``
files of its build folder (wall time and peak memory), is given in the
following table.

=================  ==========  ========  ========  ======================================
Stage              Ended       Minutes   GB        Note
=================  ==========  ========  ========  ======================================
1_synth            04:51:53    1.1       0.2
2_floorplan        04:52:38    0.7       0.8
3_1_gpl            05:00:40    8.0       1.1
3_2_scan           05:01:12    0.5       0.7
3_place            05:05:45    4.5       2.5
4_1_cts            05:17:01    11.3      1.3
4_cts              05:18:22    1.3       1.2
5_1_grt            05:28:46    10.4      1.9       setup +27.8 ps, hold +15.0 ps (estimate)
5_route            07:06:39    97.9      22.0      0 violations
5_2_eco            08:45:25    98.8      23.5      hold -14.9 ps on the routed extraction;
                                                   136 and 78 hold buffers, fresh route,
                                                   0 violations
5_3_eco_extract    08:49:50    4.4       1.1
5_3_eco            stopped     -         -         detailed route of the changed nets
=================  ==========  ========  ========  ======================================

The stages from global route on take 2.2 to 2.8 times as long as in run
top-route-14 on the earlier machine (global route 10.4 minutes against
4.7, detailed route 97.9 against 35.4, first ECO 98.8 against 33.0), with
the same 8 threads. At that speed the top's flow needs about six and a
half hours and the whole ``make signoff`` about nine, an estimate from the
stages that have run.

3 Not run
=========

- The top's flow from ``5_3_eco`` on, the top's sign-off, the project's
  scripts, ``make handoff`` and ``make gray-crossings-record``.
- ``make model`` (the protocol models) is not part of ``make signoff``; it
  last passed at commit a966f84, and the models are unchanged since.
- Two earlier tries at this release did not finish. The first, on commit
  2ef4543 (the mend without its test), was stopped in the top's first ECO
  stage so that a second top flow could route: two top flows in detailed
  route need about 23 GB each. The second, on commit 52a07e7, was ended
  with its machine in the same stage. Their build folders were on that
  machine, and nothing of them was used here.
