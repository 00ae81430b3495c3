.. ===========================================================================
.. release-1.3.rst  Release 1.3: the deskew restart mend, both levels rebuilt
.. ===========================================================================

=====================
Run release-1.3
=====================

Run release-1.3 rebuilds both levels on the RTL of commit 0b7166a, whose
search restart empties every lane's deskew buffer, and signs them off on
commit f881589, which adds the testbench's check of that mend. It ran on
2026-12-28 and 2026-12-29 on a new machine (15 cores, 47 GB) from an empty
build folder under ``/var/cache``, in one session and without a stop.

1 Run
=====

The flow's stages were built first, from the project's checkout under
``/work``, while the testbench check was written (times UTC).

=====  ========  ========  ==========================================================
Part   Start     End       What ran
=====  ========  ========  ==========================================================
1      22:30:16  22:46:39  ``make lane`` on the RTL of 0b7166a (the partition to
                           GDS, its views and clock figures)
2      22:50:55  00:19:14  ``make top`` on the same content (the top to GDS)
3      00:21:11  01:14:39  ``make signoff SIGNOFF_FLAGS=--release`` in a clean
                           clone of f881589 with ``build`` linked to the same
                           folder: ``signoff: 18 passed, 0 failed``
=====  ========  ========  ==========================================================

In part 3 the steps ``build_iller_lane`` and ``build_iller_gpd`` passed in
seconds and reported no changed input for any stage, so every stage's
inputs at f881589 equal those that parts 1 and 2 built from. Commit
f881589 changes only the testbench, the reference model's cases, documents
and ``runs/signoff.csv`` after 0b7166a. Run in one piece, the same steps
would take about 2 h 25 min on this machine: the partition 16.5 minutes,
the top's flow 88, the top's sign-off 26 and the scripts after it 12, with
the partition's sign-off (15.5 minutes) beside the top's flow.

1.1 Cause and mend
------------------

A lane that held a marker at its head through the alignment timeout kept
taking words behind it until its buffer was full, and the restart pulse
dropped only the marker. Up to 47 words from before the next marker stayed
in that lane, so its next marker reached the head about 35 cycles later
than in a lane that had been empty. A lane leading by 10 words or more
then filled while alignment waited for the late ones, dropped a word
behind its marker, and the link came up one word out of step. Batches
were lost, and the next marker set caused a second link loss.

Commit 0b7166a empties the entries and ``dsk_count`` when ``dsk_pop`` and
``dsk_align`` are captured high together, which only the restart does.
The testbench's run ``lane_reset`` now ends with lanes 1 and 2 ahead by
14 and then 30 words, markers every 64 blocks, and bad sync headers on
three data blocks of lane 7 in a row (twice) and on one, at each lead. On
the RTL of a4a62ae it fails at the first error:

::

   BENCH FAIL lane_reset: LINK_LOSSES rose by 2 after 3 bad sync headers
   on lane 7 with lanes 1 and 2 14 words ahead, expected 1 at 24736000

On 0b7166a the whole bench passes at both levels, and CI's
``bench_faults`` step sees it fail on ``bench_lane_deskew_restart.sed``,
which takes the mend out again.

The mend grew the partition's synthesis from 13,509 to 14,016 cells
(3.8 %), more than its AND gate, because ABC maps the deskew buffer's
entry logic differently (AO21 and OAI22 cells fewer, OA21 and OAI21 more).
Cell area after routing grew by 1.2 % (2,252.6 to 2,278.8 um2). The
partition's first sign-off failed on the record check for this count alone,
and ``signoff run --only size --record`` renewed it in
``runs/signoff.csv``. Every other recorded figure of both levels was within
its tolerance and was not written again.

1.2 Stages
----------

The duration of each stage, from the ``logs/*.time`` files (wall time and
peak memory), is given in the following table.

=================  ========  ========  ======  ==============================================
Stage              Ended     Minutes   GB      Note
=================  ========  ========  ======  ==============================================
lane 5_1_grt       22:33:27  0.5       1.0     setup +11.3 ps, hold +3.9 ps (estimate)
lane 5_route       22:44:44  11.3      6.2     0 violations
lane 6_final       22:45:18  0.6       1.1     setup +10.72 ps, hold +5.30 ps
top 3_1_gpl        22:55:05  3.6       1.1
top 4_1_cts        23:01:26  3.8       1.2
top 5_1_grt        23:06:30  4.5       1.9     setup +35.4 ps, hold +13.9 ps (estimate)
top 5_route        23:26:00  19.5      23.4    0 violations
5_2_eco_extract    23:27:44  1.7       1.1     setup +23.8 ps, hold -3.9 ps
5_2_eco            23:30:25  2.7       2.3     24 hold buffers; 378 nets changed
5_2_eco_reroute    23:46:19  15.9      32.8    4,351, 125, 72, 1, 1 and 0 violations
5_3_eco_extract    23:48:09  1.8       1.1     setup +4.8 ps, hold +7.6 ps
5_3_eco            23:50:59  2.8       2.5     138 nets changed, 289 at gcell lines
5_3_eco_reroute    00:05:30  14.5      23.6    6,594, 179, 114, 1 and 0 violations
5_4_eco_vt         00:09:21  1.9       1.4     0 setup swaps needed (+24.83 ps)
5_4_eco_scan_hold  00:09:55  0.6       1.4     6 swaps; ``scan_out[0]`` 10.2 to 14.6 ps
6_final            00:15:47  5.9       4.0     setup +24.83 ps, hold +9.39 ps
=================  ========  ========  ======  ==============================================

The last ECO also swapped 7 of the 8 buffers of the APB branch to the
partitions and the 29 drivers of ``reg_wdata[31:3]``, as in release 1.2.
Every ECO script under ``flow/iller_gpd/`` ran, and none needed a full
route of the design.

1.3 Sign-off and scripts
------------------------

The partition's ``signoff run --release`` ran from 00:21:12 to 00:36:46
and ended with ``SIGNOFF PASS iller_lane: 28 passed``; the top's ran from
00:36:46 to 01:02:29 and ended with ``SIGNOFF PASS iller_gpd: 30 passed;
not applicable: frozen, antenna, rebuilt, faults``. The simulations, the
scan D proof and the self-tests ran beside the top's sign-off, and flat
timing, flat clocks, the Gray report and the targets after it, all
passing. The main figures against release 1.2 are given in the following
table.

====================================  ======================  ======================
Figure                                Release 1.2             Release 1.3
====================================  ======================  ======================
Partition setup at SS                 +15.1 ps                +10.7 ps
Partition hold at FF                  +8.6 ps                 +6.5 ps
Partition cells (synthesis)           13,509                  14,016
Partition power                       8.21 mW                 8.14 mW
Top setup at SS (func)                +6.9 ps (output),       +24.8 ps inside,
                                      +13.5 ps inside         +29.7 ps at an output
Top hold at FF                        +7.4 ps                 +9.4 ps
Top shift output hold, ``scan_out``   +8.7 ps                 +7.0 ps
Core port skew, SS / TT / FF          20.0 / 17.1 / 15.5 ps   26.4 / 21.3 / 18.7 ps
Worst slew (top)                      299 ps                  272 ps
IR drop, top VDD / VSS                1.31 / 1.28 %           1.31 / 1.28 %
Power (top, with partitions)          181.51 mW               180.95 mW
Flat func setup at SS                 +13.5 ps                +5.3 ps (``rep_ready``)
Flat hold at FF, func and shift       +7.4 ps                 +8.3 ps
``core_clk`` insertion, skew (SS)     475.9 ps, 66.3 ps       446.5 ps, 69.7 ps
SLVT share, lane / top                1.8 / 2.3 %             2.2 / 2.5 %
====================================  ======================  ======================

Sign-off's worst top setup is ``_54033_/QN`` to
``u_sequencer.next_empty_reg/D``. Flat timing reads less at the input
``rep_ready`` to ``u_sequencer.occupancy_reg[2]/D`` (+5.3 ps). The SDC
references the top's input delays to a clock pin whose arrival is nearest
the mean over the registers that the session measures. A flat session
also sees the partitions' flip-flops (mean 394.8 ps at SS in flat
clocks), and the top's sign-off the top's own (365.2 ps at its port
registers), so flat timing likely gives the input less time. The path was
not traced further. The
partition's worst hold is
the capture of ``dsk_pop`` into ``u_deskew.pop_request_reg`` (+6.5 ps at
FF in the partition's own timing); flat timing reads +8.3 ps as its worst
hold, inside the partitions' elastic buffers. The shift hold of
``scan_out[0]`` (``u_lane0/scan_out[0]`` to the port) is +7.0 ps at FF
in sign-off against 14.6 ps on the flow's extraction after the last ECO.

.. image:: release-1.3.png

The picture is the top's final database, drawn by
``flow/common/picture.py``; ``release-1.3-lane.png`` is the partition's.

1.4 Hand-off and Gray record
----------------------------

In the same session and build folder, after part 3, neither command
built a flow stage.

- ``make gray-crossings-record RUN=release-1.3``, in a clean clone of
  f881589, ran from 01:49 to 02:08 UTC and wrote
  ``runs/gray_crossings.txt`` from sign-off's netlists and parasitics of
  both levels: 50 crossings, all within 450 ps and 100 ps. The worst are
  157.0 ps of delay and 57.2 ps of skew at SS and 82.0 ps and 33.8 ps at
  FF, on the partition's PRBS error counter.
- ``make handoff RUN=release-1.3 LANE_COMMIT=f881589 TOP_COMMIT=f881589``
  first ran on f881589 (01:49 to 02:12) and failed one figure of the
  partition's model check: ``lane_rxd[7]`` has a hold required time of
  -0.013 ps at FF in flat timing and 0.3 ps in the model, and the check's
  script took every figure within 0.05 ps of 0 for an input that reaches
  no check, so the figure read as timed on one side only. Such inputs
  read back 7e-5 ps from 0 (the partition's unread ``reg_wdata`` pins).
  Commit 6fb34ae narrows the band to 0.005 ps. A first try of that mend,
  which confirmed each near-zero figure by a path search from the port,
  took over half an hour on the top's flat sessions and was stopped.
- On 6fb34ae, ``make handoff`` ran from 02:56 to 03:15 and passed every
  check: views and pin order agree at both levels (162 lane ports, 930
  top ports), and the models agree with flat timing within 20 ps (lane:
  624 port figures, largest difference 5.6 ps; top: 3,560, largest 14.0
  ps). ``make handoff-selftest`` then saw each check fail on its bad
  input. The summary and both manifests are in
  ``runs/release-1.3-handoff.txt``.

2 Not checked
=============

- The flow was built by ``make lane`` and ``make top`` before the release
  commit existed, and ``make signoff`` kept those stages by their content
  hashes. No part of the run was repeated from an empty folder on
  f881589 itself.
- The peer batches of the new trials wait until the link is up again, so
  no peer batch is in flight at the error. A bad sync header on a late
  lane's marker block, the defect report's third input, is not in the
  bench. The run ``lane_reset`` now ends at 32 us of its 40 us watchdog.
- The hand-off's TT models are not compared with flat timing.
