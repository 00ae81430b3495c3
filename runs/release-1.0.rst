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

The steps, from ``build/full`` of the release folder and the stage logs
(times UTC; the first four on 2026-12-24):

==========================  =========  ==============  ======================================
Step                        Result     Ended           Note
==========================  =========  ==============  ======================================
build_iller_lane            PASS       15:25:18        46 minutes; detailed route 32 minutes
signoff_iller_lane          PASS       15:56:56        ``SIGNOFF PASS iller_lane: 27 passed``, lock not applicable
build_iller_gpd             PASS       20:50:15        5 h 25 min; final stage from 20:27
signoff_iller_gpd           PASS       22:01:31        ``SIGNOFF PASS iller_gpd: 29 passed``
seven self-tests            PASS       22:01 to 22:05  first part; run again in the second
project scripts             PASS       01:10:36        second part, 23:19 to 01:10, see below
signoff-summary             PASS       01:10:40        ``signoff: 18 passed, 0 failed``
==========================  =========  ==============  ======================================

The run did not end in one piece. The session that started it stopped at
22:06, after both levels' sign-off, while the project's scripts ran, and the
stop ended them. In the next session, in the same release folder and
checkout, ``make signoff-scripts SIGNOFF_SCRIPT_JOBS=2`` ran the seven
self-tests and the seven scripts again from the start (23:19 to 01:10,
beside a development run of the top), and ``make signoff-summary`` counted
the results of both parts: ``signoff: 18 passed, 0 failed``. No file of
the flow's stages or of either sign-off folder was written after the top's
sign-off had ended (checked by modification time), so the scripts read the
databases that the first part built. The scripts of commit 495ade3 are
those of that commit: flat timing without stitched parasitics or slew
checks (see ``doc/release.rst``).

The scripts' figures equal run top-route-9's:

- flat timing: func setup +22.1 ps at SS, hold +3.8 ps at FF; shift hold
  +3.8 ps at FF; every scan output timed (18 at the top, 2 at the lane);
- flat clocks: ``core_clk`` 471.9 ps latest and 64.5 ps skew at SS over both
  levels, lane clocks 248.2 ps and 10.9 ps;
- Gray crossings: every crossing within 450 ps and 100 ps at both corners;
- targets: SLVT 1.8 % (lane) and 2.9 % (top); starting utilization 57.7 %
  and 51.8 %; channels 9.61 um; M7 33.7 %; IR 0.33 % / 0.34 % (lane),
  1.31 % / 1.29 % (top), 1.64 % / 1.63 % in total;
- scan shift (every chain shifts as traced, 1,796 s), four-state reset (11
  cases, 751 s) and the scan-D proof (29,210 scan flip-flops): PASS.

``signoff run --release`` from a checkout of the same commit in which
``signoff lock`` finds the locked limits, on the release's build folder:

- ``iller_lane`` (2026-12-24 16:29 to 17:12, 3 cores): ``SIGNOFF PASS
  iller_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt,
  levels, faults``. A first run from the release folder itself found no
  lock to compare (``lock`` not applicable, 27 passed), which is why the
  second ran from that checkout.
- ``iller_gpd``: a first run, started at 20:50 (5 cores), was ended by the
  session's stop. Run again in the next session (22:23 to 00:04, 5 cores):
  ``SIGNOFF PASS iller_gpd: 30 passed; not applicable: frozen, antenna,
  rebuilt, faults``, with ``lock`` passed and the figures of the run's own
  sign-off (setup +24.6 ps, hold +3.8 ps, 182.55 mW).

Duration: the partition took 77 minutes to its sign-off verdict, the top's
flow 5 h 25 min, and the top's sign-off 71 minutes, so the first part took
7 h 22 min; the scripts took 1 h 51 min beside a top run on 8 of the 15
cores (flat timing, flat clocks and the Gray report ran their sessions one
after another at that commit). A run in one piece therefore takes about
7.5 hours, longer than the six hours in which a session on this machine
lands its work. Commit ec10e21 lets ``make signoff SIGNOFF_FLAGS=--release``
make each level's sign-off its release verdict (one top sign-off instead of
two), and commit 0494aef runs the flat sessions two at a time; the top's
flow (detailed routing and its three ECO stages, about 4 h 40 min from
global route) remains the bulk.
