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
lane is judged through the top's ports.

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
                       errors, unknown control blocks, interrupts and counters
apb_reset       2      APB reset alone and in each step of a CONTROL update and
                       of a lane register read or write; unmapped addresses
core_reset      0      Core reset in mid-traffic, in each cycle of a CONTROL
                       update, with lanes disabled and with lane clocks stopped
lane_reset      3      Lane reset from the PHY and by request, and a lane
                       disabled and enabled again, in mid-batch
prbs            0      PRBS31 on every lane, bit error counts, lock rules
mark_lost       2      ``MARK_LOST`` refused and accepted, batches replayed lost
reset_mix       1      All resets together and in pairs, lane 2 released around
                       the core reset
window_edge     0      Headers on both sides of the window's advance
==============  =====  ==========================================================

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
apb_reset       Every lane disabled, then each lane's ``LANE_STATUS`` read in
                the first cycle after an APB reset of its own (bits 4:0 read
                0)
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
==============  ==============================================================

With these checks the lane catches 29 of 30 mutants and 19 of 20 in
control logic, and the top 28 of 30 and 20 of 20 (sign-off's function
checks on commit 37a17d3). The four survivors are given in the following
table with the reason why no check catches them. Mutant 13 is equivalent at
the ports by proof and mutant 104 by the top's reset order. For mutants 8
and 18 no port difference was found, by reasoning and by probe runs, but
none was proved absent.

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
lane   104    The lane's APB reset no longer      ``reg_sel`` comes from a register
              clears a pending register request   that the top's APB reset clears
                                                  one cycle before the lane's copy
                                                  of that reset, so the request is
                                                  already 0 whenever the lane's
                                                  reset acts. A partition used
                                                  outside this top would show it.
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
