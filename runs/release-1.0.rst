.. ===========================================================================
.. release-1.0.rst  Release 1.0: make signoff from a clean checkout
.. ===========================================================================

=====================
Run release-1.0
=====================

Run release-1.0 is ``make signoff`` on a clean clone of commit 495ade3, with
its own build folder (no link, no earlier results), started at 14:39:38 UTC
on 2026-12-24 on this machine (15 cores, 47 GB). The partition's flow ran
at 6 threads and the top's at 8, as pinned in the Makefile. Other work shared
the machine during the run: both levels' ``signoff run --release`` (3 and 5
cores), a development run of the top to global route (commit 142112a), flat
timing sessions of 2 threads each, and one CI run.

The run rebuilt both levels from synthesis. Its databases equal those of
runs lane-route-4 and top-route-9 bit for bit where they were compared: the
partition's final netlist and the top's ``5_2_eco.odb`` have the same
checksums, and so do the top's ``5_3_eco.odb``, ``5_4_eco.odb``,
``6_final.odb`` and ``6_final.v``. The top's GDS has another checksum,
which was not looked into further.

The steps, from ``build/full`` of the release folder and the stage logs:

==========================  =========  ==============  ======================================
Step                        Result     Ended           Note
==========================  =========  ==============  ======================================
build_iller_lane            PASS       15:25:18        46 minutes; detailed route 32 minutes
signoff_iller_lane          PASS       15:56:56        ``SIGNOFF PASS iller_lane: 27 passed``, lock not applicable
build_iller_gpd             PASS       20:50:15        5 h 25 min; final stage from 20:27
signoff_iller_gpd           PASS       22:01           ``SIGNOFF PASS iller_gpd: 29 passed``
project scripts             running    not yet         started about 22:02
==========================  =========  ==============  ======================================

``signoff run --release`` from a checkout of the same commit in which
``signoff lock`` finds the locked limits, on the release's build folder:

- ``iller_lane`` (16:29 to 17:12, 3 cores): ``SIGNOFF PASS iller_lane: 28
  passed; not applicable: frozen, macros, antenna, rebuilt, levels,
  faults``. A first run from the release folder itself found no lock to
  compare (``lock`` not applicable, 27 passed), which is why the second ran
  from that checkout.
- ``iller_gpd``: started at 20:50 (5 cores), not ended at the hand-in.

The top's sign-off in the run ended ``SIGNOFF PASS iller_gpd: 29 passed``
(lock not applicable in the release folder). The project's scripts had
just started when this record was written, so release 1.0 is not recorded
as complete, and its duration is not known. The partition took 77
minutes to its sign-off verdict and the top's flow 5 h 25 min, so the run
reached the top's sign-off 6 h 11 min after its start. The session that started it ends 8 hours after its
start, which leaves the top's sign-off (about 75 minutes) and the project's
scripts no time, and a stop ends the run. A release needs a session of its
own with nothing after the top's flow but its sign-off and the scripts.
