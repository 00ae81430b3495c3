.. ===========================================================================
.. design_review.rst  Review findings on the Iller-GPD plan
.. ===========================================================================

=======================
Iller-GPD design review
=======================

The plan of Iller-GPD was reviewed before design work by reviewers who had no
part in it and were given only the requirements and the plan. They worked
concrete cases through it and reported the faults that they could show, each
with its failing case. The plan was fixed, and the fixed plan was reviewed a
second time. The fixes are part of the Iller-GPD specification and the
Iller-GPD interface.

Severity is high for a fault that loses or misorders data, or stops the
replay, in normal operation or after one error. It is medium for lost
throughput, a fault confined to shift mode, or an unusual sequence of events.
The last column of each table names the tests and checks that cover the
finding, and the run on which they last passed. The testbench runs are those
of sign-off's bench on RTL and netlists. Their results are kept in the
project's run records, and this table claims none of them.

1 First review
==============

The findings of the first review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All lanes stream at 0.862 words per core cycle. A pop that waits for
       the next head word sees it two or three cycles later, so pops are
       capped at 0.33 to 0.5 words per cycle. The deskew buffer fills in 60
       to 90 cycles and the elastic buffer then overflows, because the link
       has no backpressure.
     - high
     - The deskew control pops all lanes together in every cycle against
       each lane's registered occupancy, less the pops in flight. Alignment
       asks every lane to drop words until a marker is at its head.
     - ``+test=workload``, ``+test=skew_ppm`` (run top-route-13)
   * - R2
     - Local batch 0 of die 0 is late. Die 1 sends batches 1, 5 and so on to
       29, then 33 with flit credit to spare. Entry 33 mod 32 = 1 still holds
       batch 1, so one of the two is lost. A batch of 0 primitives uses no
       flit credit at all, and a window of 32 beyond the next batch lets
       batch ``N+32`` alias batch ``N``.
     - high
     - Each replayed batch returns one batch credit with its flit count on
       ``crd_*``. Each source owns the eight entries whose index modulo 4 is
       its die number. The window runs from ``N`` to ``N+31``, and the local
       writer waits for its own entry.
     - ``+test=late_local`` (run top-route-13), protocol models (``make
       model``, commit a966f84)
   * - R3
     - The replay reads a complete local batch while the link writer streams
       at 0.862 flits per cycle. Both walk the banks in turn and the replay
       yields. Once they are on adjacent banks every link gap costs the replay
       a cycle, and a batch of 256 flits takes about 297 cycles.
     - medium
     - The replay was first given priority, with a skid in the link writer.
       That fix was replaced after case 1 of the second review. The link
       writer now goes first, and the replay may wait while a write holds its
       bank, as the requirements allow. Such cycles are not replay gaps.
     - ``+test=replay_stream``, ``+test=workload`` (``FIGURE
       replay_gap_cycles``, goal 0), run top-route-13
   * - R4
     - A bit error turns the sequence number of batch 5 into 21. Entry 5
       never completes and the replay stops, and the real batch 21 finds its
       entry taken. An error in the source field writes another peer's ring.
       A lock loss of 1 us loses whole batches with their headers, and their
       flit credits never return.
     - high
     - Headers carry their own check code and are accepted only by the rule
       of interface 3.2. Skipped numbers become lost batches, replayed as one
       word flagged by ``rep_lost``. Headers carry the source's running count
       of flits sent. Software can mark the next number lost.
     - ``+test=link_errors`` (header error, lost trailer, lock loss),
       ``+test=mark_lost`` (run top-route-13)
   * - R5
     - ``apb_rst_n`` is pulsed alone on die 2 during replay. The core copy of
       the die number returns to 0, so the local writer fills ring 0 with die
       2's batches, and the lane enables fall and gate all lanes in mid-batch.
     - high
     - The die number and the enables are held in core and lane registers
       that only their own domain's reset clears, loaded from APB by request
       and acknowledgement.
     - ``+test=apb_reset`` (run top-route-13)
   * - R6
     - Lane 3 is disabled with both elastic pointers at 29, and ``core_rst_n``
       is pulsed alone. The lane half keeps 29 behind its closed gate, so the
       core side counts 29 entries in a 16-entry buffer and pushes stale
       words. A stopped lane clock does the same, and a power-on reset with
       the lanes disabled leaves them unknown.
     - high
     - The lane gate is held open while the lane half is in reset. The core
       half of each elastic buffer stays in reset until a synchronized
       acknowledgement shows that the lane half has been reset.
     - ``+test=core_reset``, ``+test=lane_reset``, four-state reset
       simulation (run top-route-13)
   * - R7
     - At a depth of 16 the tolerated skew is 12 words. The pop round trip
       adds 3.6 words on an early lane and one idle block 2 words on a late
       lane, so 17.6 entries are needed against 16.
     - high
     - The depth is at least 24, and the cell count chooses it between 24
       and 48.
     - ``+test=skew_ppm`` (run top-route-13)
   * - R8
     - In shift mode the APB flip-flops of lane 0 get ``scan_clk`` through
       the APB mux at the west edge, and its core flip-flops through the core
       mux at mid-south and the whole core tree, about 200 ps later at the
       fast corner. A chain step from an APB to a core flip-flop misses hold
       by more than 150 ps. Each partition passes alone, so only flat timing
       shows it.
     - medium
     - A chain that holds both domains takes all core flip-flops first, then
       one lockup latch, then all APB flip-flops.
     - flat timing of shift mode at the fast corner (+6.6 ps of hold) and
       the scan shift simulation through every chain, run top-route-13

2 Second review
===============

The second review worked six further cases through the fixed plan. They are
given in the following table. Case 6 is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - With the replay first, the consumer takes a word every second cycle
       while the replay reads a local batch. After one meeting on a bank the
       link writer wants each bank just as the replay takes it, so it writes
       at 0.5 flits per cycle against the link's 0.862. The skid fills, the
       pops stop and the deskew buffers overflow within about 40 cycles.
     - high
     - The bank order is link writer, then replay, then local writer
       (interface 3.1). The link writer never waits, and the skid and the
       stop of the pops are gone. The requirements let the replay wait while
       a write holds its bank.
     - ``+test=replay_stream``, ``+test=workload`` (run top-route-13)
   * - 2
     - A lock loss swallows a header with its payload, so its flit credits
       can come back only with the source's next header. A peer that has
       spent all 256 flit credits cannot send that header, and it stops for
       good.
     - high
     - A source that is short of credit sends a credit sync flit (type
       0xC5). It carries the running flits sent count and uses no credit.
     - ``+test=link_errors`` (lock loss, run top-route-13), protocol
       models (commit a966f84)
   * - 3
     - The plan accepts a header only when its number is four above its
       source's last. After one lost header the next is eight above and is
       refused, and so is every later header of that source, although the
       plan enters skipped numbers as lost.
     - high
     - A header is accepted when its number lies after its source's last
       and within the window, and the skipped numbers are entered as lost
       (interface 3.2).
     - ``+test=link_errors`` (header error, run top-route-13), protocol
       models (commit a966f84)
   * - 4
     - A ``MARK_LOST`` request handled beside the link writer can meet the
       header of the same batch in the same cycle. The entry is then set lost
       and open together, and the source's last number is written from two
       places.
     - medium
     - The link writer takes the request between two flits (interface 3.3),
       so one unit keeps each peer's last number. The protocol model found
       that a batch marked lost before its source sent it returns a batch
       credit too many. The source now takes that credit as notice to skip
       the number.
     - ``+test=mark_lost`` (run top-route-13), protocol models (commit
       a966f84)
   * - 5
     - After a link loss the deskew buffer of lane 2 overflows and drops
       marker ``m``, while the other lanes hold ``m`` at their heads. Lane 2
       stops at marker ``m+1``, the lanes are released together, and every
       flit is formed from words of two marker intervals with nothing to show
       it.
     - high
     - Markers carry the lane number and a marker count. The top checks that
       all lanes pop the same marker, and restarts the search when not all
       lanes report a marker within ``ALIGN_TIMEOUT`` after the first. Marker
       spacing is 64 to 16,384 blocks.
     - ``+test=skew_ppm``, ``+test=lane_reset``, ``+test=link_errors``
       (lock loss), run top-route-13
   * - 6
     - A core reset alone restarts the block at sequence 0 with full credits
       assumed, while the peers keep running from their own numbers and
       credit counts. Their headers lie outside the window and are
       discarded, and their outstanding credits are never returned.
     - medium
     - Open. Rejoining running peers needs a restart of the link layer and
       of the peers, which lies outside this block. The protocol model shows
       that the restart must drain the link and restart every source's
       numbers, flit count and credits. The specification states the state
       after the reset.
     - ``+test=core_reset`` (state after the reset only, run
       top-route-13)

3 Closure review
================

The plan for closing both levels was checked against the budgets of the
specification before its runs. Four findings, each with the test that
covers it, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - Hold repair of the 770 functional D inputs that miss by up to
       356.5 ps in flat shift timing adds about 360 ps of buffers at FF,
       about 600 ps at SS. Many of them are the Gray pointers' first stages
       and other crossings, whose 450 ps bound and 100 ps skew in the
       functional mode would then fail.
     - high
     - The D input of a scan flip-flop is not used while ``scan_en`` is
       high, and the shift constraints of both levels exempt it (section
       6.2), so no hold buffer goes on those paths.
     - ``make scan-d-proof``, flat shift timing, Gray-crossing report, run
       top-route-13
   * - C2
     - The lane's constraints left it about 269 ps of the ``dsk_*`` path
       where section 8.5 gives it 150 ps. Its timing view then shows the top
       a 166 ps clock-to-pin delay that the top's 612 ps share has to
       absorb, and the sum with the measured skew between the levels can
       exceed the period.
     - medium
     - The lane's external delays are 712.2 ps and 7.7 ns, so the lane
       meets its own share and its view leaves the top what section 8.5
       promises.
     - flat functional timing (run top-route-13), lane sign-off (run
       lane-route-4)
   * - C3
     - The Gray crossings are bounded only at 450 ps. With the first stages
       placed where the placer puts them, the bit-to-bit skew is left to the
       wire lengths and clock leaves, and read 82.0 ps on the top's clock
       tree database, close to the 100 ps limit.
     - medium
     - Each Gray register and its first stage are placed together, and the
       crossing is bounded at 200 ps (section 6.3).
     - Gray-crossing report at SS and FF, run top-route-13
   * - C4
     - The outlines are fixed at the RTL freeze. A later change of cell area
       (the per-SRAM write selects, an ECO) can no longer move them, so it
       raises the utilization, and beyond about 36 um2 in the lane or 900
       um2 at the top it leaves the starting utilization.
     - low
     - The floorplan prints the utilization by the specification's
       definition, and a change that needs more must report it. The write
       selects added 13.2 um2 at the top.
     - floorplan check, ``make top-check`` (run top-route-13)

4 Closure by class
==================

Each class of violation in the closure plan is given below with what was
done at its cause and the run that shows the result. Figures are
sign-off's unless the flow is named. Classes still open are also listed in
``signoff/pending`` and the README.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Class
     - What was done
     - Result and run
   * - Setup at SS, func
     - Each SRAM bank takes its write select from a register of its own
       placed beside it (specification section 10). The ECO stage repairs
       the extracted layout and again on the global router's wires; the
       final ECO stage repairs the ECO's routed database against its own
       extraction and routes only the nets it changed.
     - Flow's final extraction +23.30 ps at SS (run top-route-9; +7.99 ps in
       run top-route-5). Sign-off: setup passes in both modes at every
       corner, outputs included (runs top-route-5 to -9); +24.6 ps in the
       record of run top-route-9. Run top-route-10: +4.1 ps at sign-off;
       flat func setup -17.9 ps on ``scan_in`` paths (Flat timing row).
       Run top-route-12: flow +17.53 ps, sign-off's setup items pass
       (``runs/signoff.csv``). Closed on run top-route-13: +17.5 ps at
       sign-off in both modes (``SIGNOFF PASS iller_gpd`` at commit
       6211948), flat func setup +8.0 ps at SS.
   * - Hold, every mode and corner
     - Hold repair at every stage with margins on the slow and fast
       corners; the final ECO repairs hold on the extracted wires of the
       routed database (8 ps margin, 89 buffers) and keeps every other
       wire, so the repair is not undone by a new route; from commit
       aebe9c0 a stop on a pin without access point (DRT-1231) routes the
       whole design again in a new session instead (run top-route-10).
     - Flow's final extraction +3.81 ps at FF (run top-route-9; -3.83 ps in
       run top-route-5). Sign-off: hold passes in both modes at every
       corner, +3.8 ps in the record of run top-route-9.
       Run top-route-10: flow +6.02 ps; sign-off's shift output hold at FF
       -1.5 ps at ``scan_out[2]``. Run top-route-12: flow +6.62 ps, the same
       -1.5 ps at sign-off on the partition's view, while flat timing of
       the path passes. Closed on run top-route-13: the last ECO's
       shift-mode session takes the buffers that carry an output port's
       path alone to the RVT flavour until hold at FF reaches 14 ps on the
       flow's extraction (four at ``scan_out[2]``, one at ``scan_out[0]``);
       sign-off reads +8.9 ps there and +6.6 ps over all hold items.
   * - Shift mode across the partition's halves
     - The scan flip-flop's D input is unused while ``scan_en`` is high;
       both levels' shift constraints exempt it, with a proof (section
       6.2). The scan clock runs to the partitions through a chain of
       large buffers, and the gates ahead of the scan clock muxes have a
       branch of their own (section 7.2), so the top's shift-mode arrival
       meets the partitions' ``scan_out`` window. The final ECO puts at
       least five BUFx2 on each ``lane_rst_n`` net, for the flat removal
       check at the partition's reset synchronizer (section 6.4), and at
       least three at each partition's chain-1 ``scan_in`` pin, for flat
       shift hold at the chain's first core flip-flop (section 6.2).
     - Partition ``scan_out`` hold in shift mode passes at sign-off from run
       top-route-4 on. ``make scan-d-proof`` passes on the netlists of runs
       lane-route-4 and top-route-9, and with the scan input part below on
       those of runs top-route-12 and -13. Flat shift hold at FF +3.8 ps in
       run top-route-9 (-11.2 ps in run top-route-7), +6.6 ps in runs
       top-route-12 and -13.
   * - Electrical
     - High-fanout controls are buffered at placement, and repair against
       the Liberty's limits runs at every stage. ``repair_design`` left
       ``net6213`` (one BUFx24 driving 136 OA211x2 inputs, its slew from the
       wire) as it was, so the final ECO splits a net whose loads stay
       over the limit into groups of at most 24, each with a buffer.
     - Run top-route-9: sign-off's electrical group passes, worst slew 291.1
       ps at SS (run top-route-6 left 37 pins at SS on ``net6213``; run
       top-route-5 64). Open: the partition's Liberty views gave its pins no
       limit, so neither the top's repair nor its sign-off checked them, and
       the top's own extraction of run top-route-9 has 39 loaded partition
       input pins over 320 ps at SS (610 ps at ``u_lane7/scan_in[0]``). The
       views now give each loaded input 250 ps and each output its driver's
       capacitance limit less the partition's own load (section 8.5). Run
       top-route-10 on them: the ECO stages repaired 150, 77 and 66 slew
       violations; the worst loaded partition input reads 248.4 ps against
       250 ps on the final database, and flat timing on stitched parasitics
       finds no pin over the limit at SS or FF; sign-off's electrical
       group passes (closed on run top-route-10, which is not signed off
       for the clock and slack rows).
   * - Clocks
     - The SRAMs have a tree of their own; the trunk is balanced to the
       partitions' pins; the ECO rebuilds branches whose leaves are late
       on the extracted wires; the final ECO gives a branch over 45 um from
       its parent a parent of its own halfway from the grandparent, and a
       register over 60 um from its leaf buffer a buffer halfway
       (specification 7.2).
     - Core tree on the top's registers 445.1 ps latest and 36.3 ps skew at
       SS (run top-route-9; 480.9 and 71.2 ps in run top-route-5). Sign-off's
       port skew and clock slew pass in runs top-route-6 to -9 (55.7 ps
       against 44.4, and 78.4 ps against 60, in run top-route-5). Run
       top-route-10, whose final ECO routed the whole design again, clock
       nets included: 474.0 ps and 61.7 ps on the top's registers at SS, and
       port skew 48.7 ps against 44.4 (20 port registers). Run top-route-11
       kept the clock wires and read 472.7 ps and 60.8 ps: the cause is a
       branch buffer 31 um from its six leaves by the replay port
       registers. Run top-route-12 swaps the clock buffers of late core
       flip-flops to the faster flavour in the last ECO: 457.1 ps and 46.4
       ps at SS, latest core flip-flop 33.4 ps after the mean. Closed on
       run top-route-13 (the same step): sign-off's clocks group passes,
       port skew 33.4 ps at SS and 34.0 ps at FF; flat 466.8 ps and 54.4
       ps at SS, 293.7 ps and 55.1 ps at FF.
   * - IR drop
     - Denser straps above the SRAM rows and vias down to their supply pins.
     - Top 1.31 % VDD and 1.27 % VSS against 2.0 % (run top-route-3). Sign-off's ir group passes on run top-route-5.
   * - LVS and levels
     - The top is streamed with the lane of the lane's passing run, and the
       lane is signed off in the same build folder as the top.
     - LVS passed from run top-route-3 on. LVS and DRC pass on run top-route-5, and the levels check finds the lane signed off in the same build folder.
   * - Constraints
     - Scan ports constrained in both modes; each exception commented.
       In ``func`` the top cuts the paths from ``scan_in`` with a false
       path, as the partition holds its ``scan_in`` at 0, and ``make
       scan-d-proof`` proves that they reach only scan inputs whose scan
       enable is 0 (commit 6b2c425).
     - ``sdc`` passes on both levels. ``sdc``, ``constrained`` and ``exceptions`` pass on run top-route-5.
   * - Flat timing and clocks
     - Both levels' final netlists and parasitics, both modes, SS and FF.
     - Run top-route-9 (the flow's extraction of the top): func setup +22.1
       ps at SS and hold +3.8 ps at FF; shift hold +3.8 ps at FF (-11.2 ps in
       run top-route-7 at the first chain-1 flip-flop of partitions 0, 3 and
       1, answered by the ``scan_in`` delays above). Flat clocks:
       ``core_clk`` 471.9 ps and 64.5 ps at SS, 281.5 ps and 46.2 ps at FF,
       against 600 and 100 (the 540/80 aim of the closure plan met). All 18
       ``scan_out`` ports are timed. OpenSTA did not join the two levels'
       parasitics on the 972 nets that cross a partition pin, so a load
       inside a partition was timed at its driver, without the top's wire
       (``u_lane7/hold2002/A`` at 121.5 ps of slew, against 610 ps at the
       pin). Flat timing now reads one stitched SPEF of the top (commit
       a1d5c0f). On run top-route-9 it gives the same setup and hold
       slacks and clocks at SS, ``core_clk`` 289.5 ps and 51.7 ps at FF, and
       fails slew at 74 pins at SS and 49 at FF, the partition-pin wires of
       the electrical row. Run top-route-10: slew and capacitance pass at
       SS and FF, hold +6.0 ps at FF in both modes, clocks 474.0 ps and
       61.7 ps at SS, 293.9 ps and 54.8 ps at FF; func setup at SS misses by
       17.9 ps from ``scan_in[14]`` and ``scan_in[12]`` to the scan input of a
       partition's first chain-0 flip-flop, which the top's func SDC times
       and the partition's holds at 0, so neither level's repair or
       sign-off sees it. Run top-route-12 (flow commit 114a526): the same
       two paths at -14.9 ps, everything else passes in both modes at SS
       and FF, clocks 466.8 ps and 54.4 ps at SS, 293.7 ps and 55.1 ps at
       FF. With commit 6b2c425's false path, a probe on the same databases
       passes (func setup +8.0 ps at SS). Closed on run top-route-13, the
       top built with that false path: flat timing passes in both modes at
       SS and FF (func setup +8.0 ps, hold +6.6 ps).
   * - Gray crossings
     - Each Gray register placed beside its first synchronizer stage, with
       a 200 ps bound of the project's own (section 6.3).
     - Runs top-route-9, -10, -12 and -13 (``runs/gray_crossings.txt``, run
       top-route-13): 50 crossings of both levels, worst 148.0 ps delay and
       55.7 ps skew at SS, 77.6 ps and 31.8 ps at FF, against 450 and 100.
   * - Partition port budgets
     - The lane's external delays give it exactly its share of section 8.5.
     - Met in the lane's sign-off (run lane-route-4, repeated in the build of
       run top-route-5: ``SIGNOFF PASS iller_lane``).
   * - Target scripts
     - SLVT share, utilization, channels, M7 reservation, IR shares.
     - All pass on run top-route-9: SLVT 2.9 % (top), utilization 51.8 %
       starting, channels 9.61 um, M7 33.7 %, IR 1.31 % / 1.29 % at the top
       and 1.64 % / 1.63 % in total. All pass again on run top-route-13:
       SLVT 2.4 % (top), IR 1.64 % / 1.62 % in total.
