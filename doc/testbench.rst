.. ===========================================================================
.. testbench.rst  Testbench of Iller-GPD
.. ===========================================================================

======================
Iller-GPD testbench
======================

1 Structure
===========

The testbench ``iller_gpd_tb`` holds the whole top level and drives every
port of it. The eight lanes carry 64b/66b streams built from the cases in
``tests/cases``, which the reference model (``model/iller_gpd_model.py``)
writes for each run: the peers' flits, the local batches and the expected
replay, word by word. Each lane has its own clock, frequency offset and
skew. A scoreboard compares every replayed word, ``rep_last`` and
``rep_lost`` with the expected records, and monitors check the credits on
``crd_*``, the replay latency and gaps, the reset state of the core ports
and the register values read over APB. Any mismatch prints ``BENCH FAIL`` and ends the run,
and a watchdog ends a run that stalls.

The lane partition has no bench of its own. Its sign-off runs the same
testbench with the design instance ``dut.u_lane0`` as the partition, so the
lane is judged through the top's ports. Through the top, no register request
can be sent in the first APB cycle after the partition's reset, nor a lane
register be read in a chosen APB cycle. The testbench therefore also holds a
second partition (``u_partition``), fed with idle blocks by a PHY model of
its own, whose resets and ``reg_*`` pins it drives 50 ps after the rising
edge of their clock. Its core clock runs only while a check uses it.

2 Runs
======

Each run is selected by ``+test=NAME``. The runs and what each one checks
are given in the following table.

==============  =====  ==========================================================
Run             Die    Stimulus and checks
==============  =====  ==========================================================
workload        1      Sparse batches, then full line rate from all peers and the
                       local source; replay order, latency and gap cycles
                       (``FIGURE replay_latency_cycles``, ``replay_gap_cycles``),
                       and the activity for power
skew_ppm        2      Lanes at -300 to +300 ppm with lane 6 at the tolerated
                       skew; deskew overflow of an early lane, realignment, a
                       core reset that clears the overflow, enable rewrites
late_local      0      Local batch 0 held back until the peers run out of batch
                       credit
replay_stream   3      Replay of local batches while the link writer streams,
                       with a consumer that stalls in runs of 1 to 16 cycles
link_errors     0      Bad sync headers and lock losses, header and trailer
                       errors, unknown control blocks, interrupts and counters.
                       Then 15 gated groups on a quiet link, each judged 1 us
                       after its gate opens against the model's rise of
                       ``HEADER_ERRORS``, the replay of its batch and the
                       flits returned by pulses with ``crd_batch`` low.
                       Groups 1 to 7 each hold a header that is counted, a
                       refused header with a right check code and an accepted
                       batch, which raise ``HEADER_ERRORS`` by exactly 2. On
                       the link the first header has a wrong check code, and
                       the second names another peer as source, lies 400
                       above the window or is not after its peer's last
                       number. On the local port the first has a wrong check
                       code or another die's source field, with or without
                       payload, and the second repeats the last local number.
                       In groups 8 to 13 a header of peer 1, 2 or 3 with a
                       wrong check code and 0 or 300 primitives is followed in
                       the same block by the right header of that peer's next
                       batch (2 payload flits), so the two reach the link
                       writer in consecutive core cycles on most clock
                       phases. The batch must be accepted and replayed with
                       its data, and each group raises ``HEADER_ERRORS`` by
                       exactly 1. Group 14 holds batch 74 of peer 2 with a
                       wrong check code and 3 payload flits. In group 15 a
                       header of peer 2 with a wrong check code is followed
                       in the same block by a credit sync of peer 2, which
                       must return the 3 flits by a pulse with ``crd_batch``
                       low.
apb_reset       2      APB reset alone and in each step of a CONTROL update and
                       of a lane register read or write; unmapped addresses;
                       on the second partition, reads of ``LANE_CONTROL`` and
                       ``BAD_BLOCKS`` and a write that disables the lane, each
                       sent in the first APB cycle after its ``apb_rst_n``
                       rises and answered in cycle c+2 (interface, section 4.2)
core_reset      0      Core reset in mid-traffic, in each cycle of a CONTROL
                       update, with lanes disabled and with lane clocks stopped
lane_reset      3      Lane reset from the PHY and by request, and a lane
                       disabled and enabled again, in mid-batch. Then five
                       trials on an idle link with lane 0 30 words ahead of
                       the others, so that each marker waits in its deskew
                       buffer. Lane 0 is reset for 16, 19 and 23 lane cycles
                       15, 20 and 25 ns after a marker leaves the PHY, and is
                       disabled by writes that start 20 and 8 ns before the
                       next marker leaves it. Each trial raises
                       ``LINK_LOSSES`` by exactly 1, and the batches sent once
                       the link is up are replayed complete. Last, with
                       markers every 64 blocks and lanes 1 and 2 ahead of
                       the other six by 14 and then 30 words, lane 7 gets
                       bad sync headers on three data blocks in a row, three
                       more, and then one, while credit sync flits keep data
                       on every lane and local batches are sent. Each error
                       raises ``LINK_LOSSES`` by exactly 1 and
                       ``BAD_BLOCKS`` of lane 7 by the headers sent, lane 7
                       keeps block lock, and the peer batches sent once the
                       link is up are replayed complete.
prbs            0      PRBS31 on every lane, bit error counts, lock rules; on
                       the second partition in PRBS mode, 20 lane reset
                       requests written while its lane clock is stopped and
                       applied when the clock restarts 20 to 30 ns later, at
                       phases 0.514 ns apart, each shown by ``LANE_STATUS``
                       bit 4. A read samples one APB cycle in three, so each
                       restart is repeated with the reads one cycle later.
mark_lost       2      ``MARK_LOST`` refused and accepted, batches replayed lost
reset_mix       1      All resets together and in pairs, lane 2 released around
                       the core reset
window_edge     0      Headers on both sides of the window's advance
==============  =====  ==========================================================

A pop or align request in the first core cycle after a partition's
``core_rst_n`` rises is not checked. The deskew buffer is empty then, so the
pins show no effect of the request.

3 Coverage and mutants
======================

Sign-off measures line and branch coverage over all runs and draws 30
mutants over all modules and 20 more in control logic at each level. Its
bars are 90 % of lines and branches, and 85 % and 70 % of the mutants.

The checks that were added for the survivors of earlier draws are given in
the following table. Each is placed at the end of an existing run.

==============  ==============================================================
Run             Check
==============  ==============================================================
apb_reset       Every lane disabled, then each lane's ``LANE_STATUS`` read
                200 ns later (bits 4:0 read 0: no PRBS lock and no lane half
                reset, since a disabled lane's datapath is held in reset)
                and in the first cycle after an APB reset of its own (bits
                4:0 read 0)
lane_reset      Four ``LANE_CONTROL`` reset requests to lane 0 on an idle
                link, each followed by a new alignment within six marker
                spacings
prbs            Each lane in turn in PRBS mode on a 64b/66b stream, then
                disabled, after which ``PRBS_ERROR_BITS`` holds still for
                250 ns
skew_ppm        The core clock at a quarter of its rate for 60 ns under a
                stream of zero flits, so every elastic buffer fills and sets
                the overflow bit of ``LANE_STATUS``
replay_stream   Lane 3 trails the others by 42 words, the deskew depth less
                the pop round trip and one idle block (specification, section
                8.3), so the other lanes' words pass through the deepest
                entries while the top pops
every run but   Every lane's ``PRBS_ERROR_WORDS`` and ``PRBS_ERROR_BITS`` read
prbs            0 wherever the lanes are checked, since no other run sets PRBS
                mode
==============  ==============================================================

CI's step ``bench_faults`` (``make bench-faults``) applies each one-line
RTL fault in ``tests/cases/bench_*.sed`` to a copy of the sources, and
passes only where the design check passes and the bench fails on it.

With these checks the lane catches 29 of 30 mutants and 19 of 20 in
control logic, and the top 28 of 30 and 20 of 20 (sign-off's function
checks in run release-1.3, commit f881589). The four survivors are given in the following
table with the reason why no check catches them. Mutant 13 is equivalent at
the ports by proof and mutant 105 by the pipeline of the register bus. For
mutants 8 and 18 no port difference was found, by reasoning and by probe
runs, but none was proved absent.

=====  =====  ==================================  ================================
Level  No.    Change                              Reason
=====  =====  ==================================  ================================
lane   8      The core half's copy of the lane    With the lane clock running, the
              write half's reset stuck at 1       write half is already in reset
                                                  when the core half leaves it, so
                                                  the copy reads 1 either way. With
                                                  the lane clock stopped, the core
                                                  half pops stale entries, but the
                                                  top is aligning and drops them,
                                                  and the lane half's reset stops
                                                  the core half again when the
                                                  clock returns.
lane   105    The pin's ``apb_rst_n`` no longer   A request captured while
              clears the captured register        ``apb_rst_n`` is low reaches the
              request                             registers behind it in the next
                                                  cycle, which the registered
                                                  domain reset still holds, so it
                                                  is dropped either way.
top    13     Lane 0's descrambler takes the      ``descrambled_lock`` is read only
              lock flag in cycles without a       in the cycle after a valid block.
              valid block                         The gearbox never gives valid
                                                  blocks in two cycles running, and
                                                  the lock changes only after a
                                                  valid block, so the value taken
                                                  is the same. A SymbiYosys proof
                                                  of the gearbox, descramblers and
                                                  decoders with and without the
                                                  change gave equal outputs in
                                                  every cycle, and failed on a lock
                                                  flag forced to 1. It was run once
                                                  and is not kept in the
                                                  repository.
top    18     Lane 2's core reset synchronizer    The reset is released one lane
              loses its first stage               cycle (1 ns) earlier, and
                                                  simulation models no
                                                  metastability. The lane then
                                                  relocks and realigns on the next
                                                  markers, whose timing the
                                                  specification bounds only in
                                                  marker spacings.
=====  =====  ==================================  ================================

Two limits of these checks were seen in probe runs. The deep-deskew check
of ``replay_stream`` reaches deskew entry 45 of lane 0 only from some start
states: from an all-zero start the change at that entry went uncaught, and
sign-off's draws start from ones and from random states. A skew of 43 words
overflowed the deskew buffer in 2 of 4 random starts, so 42 words is the
deepest that the run can use, against the 42.4 words that section 8.3's
arithmetic leaves.

Two limits of ``link_errors`` were seen while its gated groups were
written. A group of 8 to 13 catches the framing of the flit after a header
with a wrong check code only when the two flits reach the link writer in
consecutive core cycles; where the core clock's idle cycle falls between
them, the group passes on the faulty writer too. The run fails on the link
writer of commit e913677 because some of the six groups reach it in
consecutive cycles, not each of them. The run ends at about 34 us of simulated time,
against a watchdog of 40 us, so a longer gate wait or more groups needs a
longer watchdog.
