.. ===========================================================================
.. release.rst  Releases of Iller-GPD
.. ===========================================================================

======================
Iller-GPD releases
======================

1 Releases
==========

A release is one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
of its commit, with a new build folder: both levels rebuilt to GDS, each
level's ``signoff run --release`` with the locked limits compared, and the
project's scripts on the databases that the run built. The releases are
given in the following table.

=======  ========  ====================  ============================================
Release  Commit    Run                   State
=======  ========  ====================  ============================================
1.0      495ade3   ``release-1.0``       Signed off, with one open item (section 5)
1.1      160576c   ``release-1.1``       Signed off, with the open items of section 4.2;
                                         its RTL has five defects (section 4.3)
1.2      cda8b89   ``release-1.2``       Signed off, with the open items of section
                                         3.2; the five defects mended; its RTL
                                         has the deskew defect of section 3.3
1.3      f881589   ``release-1.3``       Signed off, with the open items of section
                                         2.2; the deskew defect mended
=======  ========  ====================  ============================================

2 Release 1.3
=============

Release 1.3 is commit f881589, run release-1.3. Its RTL is that of commit
0b7166a, in which the search restart empties every lane's deskew buffer
(section 3.3), and f881589 adds the testbench's check of it. The flow's
stages of both levels were built by ``make lane`` and ``make top`` on
2026-12-28 from 22:30 UTC in an empty build folder, from the content of
0b7166a. ``make signoff SIGNOFF_FLAGS=--release`` then ran in a clean
clone of f881589 with ``build`` linked to that folder, from 00:21 to 01:15
UTC on 2026-12-29. It found no stage whose inputs had changed, ran every
sign-off and script step, and ended with ``signoff: 18 passed, 0
failed``. Its record is ``runs/release-1.3.rst``. Its results are given in
the following table.

=====================================  ============================================
Part                                   State
=====================================  ============================================
Partition flow from an empty folder    PASS in 16.5 minutes (``make lane``)
Partition, ``--release``               ``SIGNOFF PASS iller_lane: 28 passed``, lock
                                       compared; setup +10.7 ps, hold +6.5 ps,
                                       8.14 mW
Top flow                               PASS in 88 minutes (``make top``)
Top, ``--release``                     ``SIGNOFF PASS iller_gpd: 30 passed``, lock,
                                       levels and record compared; setup +24.8 ps,
                                       hold +9.4 ps inside and +7.0 ps at the output
                                       ``scan_out[0]`` in shift mode, 180.95 mW
Project scripts and self-tests         PASS, 14 of 14 (flat func setup +5.3 ps,
                                       hold +8.3 ps)
``make handoff``                       PASS (run on commit 6fb34ae); each manifest
                                       names run release-1.3 and commit f881589
                                       for the flow's files; the top's model
                                       within 14.0 ps of flat timing on 3,560
                                       port figures, the lane's within 5.6 ps;
                                       ``make handoff-selftest`` fails each
                                       check on its bad input
``make gray-crossings-record``         PASS; ``runs/gray_crossings.txt``, 50
                                       crossings, worst 157.0 ps and 57.2 ps at
                                       SS
=====================================  ============================================

The partition's recorded synthesis count was renewed in
``runs/signoff.csv`` for the mend (13,509 to 14,016 cells). The record
check compared every other figure of both levels with the earlier
recorded ones, and each was within its tolerance.

2.1 Changes since release 1.2
-----------------------------

- ``lane_deskew`` empties its entries and ``dsk_count`` on the search
  restart (commit 0b7166a; specification, sections 2.4, 3.2 and 10;
  interface, section 4.1).
- The testbench's run ``lane_reset`` ends with late-lane sync header
  errors while lanes 1 and 2 lead by 14 and 30 words, and CI's
  ``bench_faults`` step holds a fault that takes the mend out again
  (commit f881589).
- The hand-off's model check takes an input required time for OpenSTA's
  value at an input that reaches no check only within 0.005 ps of 0, not
  0.05 ps (commit 6fb34ae). Before, it failed the partition's
  ``lane_rxd[7]``, whose hold required time at FF is -0.013 ps in flat
  timing and 0.3 ps in the model, as timed on one side only.
- No flow script, constraint or limit changed. Every ECO script under
  ``flow/iller_gpd/`` runs in this layout's flow.

2.2 Open items
--------------

- ``scan_out[0]`` has +7.0 ps of shift hold at FF at sign-off, against
  14.6 ps on the flow's extraction after the last ECO, whose target is
  14 ps.
- The margins are small: the partition's setup +10.7 ps and hold +6.5
  ps (the capture of ``dsk_pop``), the top's hold +9.4 ps, and flat func
  setup +5.3 ps at the input ``rep_ready``.
- The last ECO's setup swaps judge hold in the functional mode only;
  sign-off and flat timing judge shift-mode hold, and both pass.
- A core reset of one die alone while its peers run is not covered
  (specification, section 6.5).
- The partitions leave ``reg_wdata[31:3]`` unread, and the top's 29
  drivers of those pins stay over 320 ps, with no load and no limit.
- The new bench trials hold the peer batches until the link is up
  again, and a bad sync header on a late lane's marker block is not
  driven.
- Four mutants survive the testbench (top 13 and 18, lane 8 and 105),
  listed with their reasons in ``doc/testbench.rst``.
- The hand-off's TT models are not compared with flat timing.

3 Release 1.2
=============

Release 1.2 is commit cda8b89, run release-1.2: ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone from an empty build folder, on
2026-12-28 from 05:33 UTC. It is the first release of the RTL that mends
the five defects of release 1.1 (section 4.3). The run went in three
parts in the same folder, on commits 0cd2917, bbd3735 and cda8b89, each
started again to take a mend of the ECO scripts; the flow's stages were
kept by their content hashes, and every stage's inputs at its part equal
those at cda8b89 (the partition's flow, built in the first part, has no
input that changed after 0cd2917). ``make signoff`` ran each of its steps
again on cda8b89 and ended at 09:20 UTC with ``signoff: 18 passed, 0
failed``. Its record is ``runs/release-1.2.rst``, section 1. The hand-off
views and the Gray-crossing record were made from the same build folder
on commit ab3112b, which changes documents only. Its results are given in
the following table.

=====================================  ============================================
Part                                   State
=====================================  ============================================
Partition flow from a clean checkout   PASS in 19.5 minutes (part 1)
Partition, ``--release``               ``SIGNOFF PASS iller_lane: 28 passed``, lock
                                       compared; setup +15.1 ps, hold +8.6 ps,
                                       8.21 mW
Top flow from a clean checkout         PASS, in three parts (about 2 h 15 min)
Top, ``--release``                     ``SIGNOFF PASS iller_gpd: 30 passed``, lock,
                                       levels and record compared; setup +6.9 ps
                                       (``scan_out[0]``, output) and +13.5 ps
                                       inside, hold +7.4 ps, 181.51 mW
Project scripts and self-tests         PASS, 14 of 14 (flat func setup +13.5 ps,
                                       hold +7.4 ps)
``make handoff``                       PASS (run on commit ab3112b); each manifest
                                       names run release-1.2 and commit cda8b89
                                       for the flow's files; the top's model
                                       within 13.6 ps of flat timing on 3,560
                                       port figures, the lane's within 5.8 ps;
                                       ``make handoff-selftest`` fails each
                                       check on its bad input
``make gray-crossings-record``         PASS; ``runs/gray_crossings.txt``, 50
                                       crossings, worst 152.8 ps and 61.8 ps at
                                       SS
=====================================  ============================================

The record check compared the top's figures with those that run
top-route-14 recorded in ``runs/signoff.csv``, and each was within its
tolerance (setup 6.9 ps against 17.2 ps, within 17.8 ps); the file was
not written again.

3.1 Changes since release 1.1
-----------------------------

- The RTL mends of section 4.3 (commits f4cb1d3, 60ae0dc and f138ead;
  specification, section 10), with a testbench check for each defect
  (``doc/testbench.rst``).
- The partition's flow repairs slew and capacitance at global route to
  85 % of their limits (commit abb0d39), and its sign-off port bars hold
  the split of specification 8.5 again (commit bf95167).
- The top's two routing ECO stages route the nets that they change in a
  session of their own and keep every other wire (commits 1536428 to
  2c6dca0). The final ECO also routes every net whose kept wire ends on a
  pin of its own at a gcell line, where the detailed router stops with
  DRT-1231 (commit 2ce77c0), takes each buffer that drives a partition
  input alone up in size until the pin is under 90 % of the view's 250
  ps (commit 0a12ccd), and puts the ``lane_rst_n`` delay ahead of the
  cell that drives each partition pin (commit bbd3735).
- The last ECO swaps the APB clock branch to the partitions to the faster
  flavour, for hold into the partitions that only flat timing sees
  (commit 4fca585), and the cells of paths under 5 ps of setup on the
  routed extraction to the next faster flavour (commits bbd3735 and
  cda8b89); its shift-mode hold swaps at output ports leave at least 5 ps
  of the port's functional setup (commit e263640).
- The top's flow runs on 14 threads (commit 1ec6626), and ``make
  signoff`` starts the top's sign-off only once the partition's has
  ended (commit e5a86c4), with the simulations, the scan D proof and the
  self-tests beside it (commit 04abbc9).
- The bench reads a disabled lane's status 200 ns after the disable, and
  CI's step ``bench_faults`` requires the bench to fail on each one-line
  RTL fault in ``tests/cases/bench_*.sed`` (commit f41d545).

3.2 Open items
--------------

- ``scan_out[0]`` has +8.7 ps of shift hold at FF at sign-off (+8.5 ps
  on the flow's extraction), short of the last ECO's own 14 ps target;
  the ECO stops there to keep 5 ps of the port's functional setup.
- The margins are small: the top's setup +6.9 ps at an output and +13.5
  ps inside, hold +7.4 ps at the top and in flat timing; the partition
  +15.1 ps and +8.6 ps.
- The last ECO's setup swaps judge hold in the functional mode only;
  sign-off and flat timing judge shift-mode hold, and both pass.
- A core reset of one die alone while its peers run is not covered
  (specification, section 6.5).
- The partitions leave ``reg_wdata[31:3]`` unread, and the top's 29
  drivers of those pins stay over 320 ps (413.5 to 1,517.2 ps at SS), with
  no load and no limit.
- ``make signoff`` takes about 3 h 30 min on the release's machine and
  ran in three parts.
- Four mutants survive the testbench (top 13 and 18, lane 8 and 103),
  listed with their reasons in ``doc/testbench.rst``.
- The hand-off's TT models are not compared with flat timing.

3.3 Defects found after the release
-----------------------------------

Release 1.2 was signed off on RTL with the following defect, which commit
0b7166a mends (specification, section 10). Release 1.3 (section 2) is the
release of the mended RTL.

- A lane that held a marker at its head through the alignment timeout
  kept the words that it took behind the marker, since the restart dropped
  only the marker. Its next marker then reached the head late, and a lane
  leading by 10 words or more overflowed while alignment waited. The link
  came up one word out of step, batches were lost, and a second link loss
  followed. It was seen after bad sync headers on a late lane's data or
  marker blocks, and every restart of the search could cause it.

4 Release 1.1
=============

Release 1.1 is commit 160576c. It rebuilds the design that runs lane-route-4
and top-route-13 signed off in development on commit 6211948, with the
testbench checks that were added since. No layout change was made for it.
Its record is ``runs/release-1.1.rst``, run release-1.1: ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of that commit, started at
22:53 UTC on 2026-12-25. A session's stop ended it while the project's
scripts ran; the same command in the same folder kept the passed steps and
ended at 05:05 UTC on 2026-12-26 with ``signoff: 18 passed, 0 failed``.
Its results are given in the following table.

=====================================  ============================================
Part                                   State
=====================================  ============================================
Partition flow from a clean checkout   PASS in 31 minutes; final database, netlist
                                       and DEF equal run lane-route-4's by checksum
Partition, ``--release``               ``SIGNOFF PASS iller_lane: 28 passed``, lock
                                       compared; setup +13.6 ps, hold +7.6 ps
Top flow from a clean checkout         PASS in 4 h 14 min; final database, netlist
                                       and DEF equal run top-route-13's by checksum
Top, ``--release``                     ``SIGNOFF PASS iller_gpd: 30 passed``, lock
                                       and levels compared; setup +17.5 ps, hold
                                       +6.6 ps, 182.47 mW
Project scripts and self-tests         PASS, 14 of 14, with the figures of run
                                       top-route-13 (flat func setup +8.0 ps, hold
                                       +6.6 ps)
``make handoff``                       PASS; each manifest names run release-1.1
                                       and commit 160576c; the top's model within
                                       13.8 ps of flat timing on 3,560 port figures
=====================================  ============================================

4.1 Changes since release 1.0
-----------------------------

- The partition's timing views give each loaded input pin a 250 ps
  transition limit and each output its port driver's capacitance limit
  less the partition's own load (commit 142112a), so the top's repair and
  sign-off hold the wires to the partition pins to a limit. This closes
  release 1.0's open item.
- Flat timing reads one stitched SPEF of the top for each corner, with each
  net that crosses a partition pin joined into one net, and checks slew and
  capacitance at every pin (commits a1d5c0f and e249533).
- The top's functional constraints cut the paths from ``scan_in`` with a
  false path, since the partition holds its ``scan_in`` at 0, and ``make
  scan-d-proof`` proves that these ports reach only scan inputs whose scan
  enable is 0 in that mode (commits 93127d7, 86704f3 and 6b2c425).
- The final ECO stage routes the whole design again from its guides, in a
  session of its own and with the clock wires kept, when its detailed
  route stops on a pin without access point (commits aebe9c0 and 15cfdb3).
- The last ECO stage swaps flavours only, with no cell or wire moved: late
  clock buffers and drivers near the slew limit to a faster flavour in
  functional mode, and buffers of output ports short of hold to a slower
  one in shift mode (commits 114a526 and 98d473b).
- The testbench checks the lane status after an APB reset, realignment
  after lane reset requests, the counters of a disabled lane, elastic
  buffer overflow and the deepest deskew entries (``doc/testbench.rst``).
- ``make signoff`` keeps the steps that passed when it is started again in
  the same folder on the same commit.

4.2 Open items
--------------

- A core reset of one die alone while its peers run is not covered
  (specification, section 6.5).
- The partitions leave ``reg_wdata[31:3]`` unread, and 29 of the top's
  drivers of those pins stay over 320 ps of transition, with no load and no
  limit (``doc/handoff.rst``, section 10).
- The final ECO's second route takes 57 to 80 minutes (66 in the
  release), and the whole run takes longer than a working session: the
  release's first part ran 5 h 31 min and was ended by a session's stop
  while the scripts ran, and the second part took 29 minutes.
- The margins are small: setup +17.5 ps at the top and +13.6 ps in the
  partition at sign-off, +8.0 ps in flat func timing; hold +6.6 ps at the
  top and in flat timing, +7.6 ps in the partition.
- Four mutants survive the testbench (two of each level), listed with
  their reasons in ``doc/testbench.rst``.

4.3 Defects found after the release
-----------------------------------

Release 1.1 was signed off on RTL with the following five defects. They are
mended at commits f4cb1d3, 60ae0dc and f138ead (specification, section
10), and release 1.2 (section 3) is the release of the mended RTL.

- A lane reset, a disable or a loss of block lock left the lane's words in
  its deskew buffer. A marker among them aligned the link on a stale word,
  and the next marker set failed its check: a second link loss, with the
  batches between the two alignments lost or replayed as all ones.
- ``HEADER_ERRORS`` did not count a header with a right check code that
  was refused after a header with a wrong check code, at the link and at
  the local port.
- The partition dropped a register request made in the first APB cycle
  after its ``apb_rst_n`` rose. The top never makes such a request.
- A lane reset requested through ``LANE_CONTROL`` while the lane clock was
  stopped could hold the lane half in reset between two ``apb_clk`` edges,
  so the APB halves of the lane counters were not reset with it.
- The link writer took the flit right after a header with a wrong check
  code as that header's payload or trailer. A right header or a credit
  sync in that flit was never judged: the batch was entered as lost and
  replayed as all ones, or the sync's flits-sent count was not used.

5 Release 1.0
=============

Release 1.0 is commit 495ade3 (flow commit a348562), the commit at which
both levels ended with ``SIGNOFF PASS`` in runs lane-route-4 and
top-route-9. Its record is ``runs/release-1.0.rst``, run release-1.0:
``make signoff`` on a clean clone of that commit, and ``signoff run
--release`` on both levels. The ``make signoff`` did not run in one piece:
a session's stop ended it after both levels' sign-off, and its project
scripts and summary ran in the next session in the same folder, on the
same databases. Its results are given in the following table.

=====================================  ============================================
Part                                   State
=====================================  ============================================
Partition flow from a clean checkout   PASS, bit-identical final netlist to run
                                       lane-route-4
Partition sign-off                     ``SIGNOFF PASS iller_lane: 27 passed``
Partition, ``--release``               ``SIGNOFF PASS iller_lane: 28 passed``
Top flow from a clean checkout         PASS; its final database and netlist equal run
                                       top-route-9's bit for bit
Top sign-off                           ``SIGNOFF PASS iller_gpd: 29 passed``
Top, ``--release``                     ``SIGNOFF PASS iller_gpd: 30 passed``
Project scripts and self-tests         PASS, 14 of 14 (``signoff: 18 passed, 0
                                       failed`` with the four steps above)
=====================================  ============================================

These items were open in release 1.0:

- The ``make signoff`` of the release ran in two parts (above). In one
  piece it takes about 7.5 hours on this machine.
- The partitions' loaded input pins take up to 610 ps of transition at SS
  from the top's wires (39 pins over 320 ps), and flat timing on stitched
  parasitics fails slew at 74 pins at SS and 49 at FF. The release's own
  flat timing, at commit 495ade3, neither stitched the crossing nets nor
  checked slew, so it passes. The partition's views carry pin limits from
  commit 142112a; the top's run with them is run top-route-10.
- A core reset of one die alone while its peers run is not covered
  (specification, section 6.5).
