.. ===========================================================================
.. top-route-1.rst  Top level routed, first complete sign-off picture
.. ===========================================================================

=====================
Run top-route-1
=====================

The top level was built from synthesis to GDS with ``make top`` on 8
threads, on the lane views of run lane-route-2, and the sign-off command
was run on the result group by group. The scripts were those of commit
4d79f86 less two later edits in that commit (the buffer tree of
``scan_mode`` and the scan ports' delays counted from the mean clock
arrival), which the run predates. Detailed routing took about 45 minutes
and converged from 14,159 violations after the first pass to none.

The core clock enters at the middle of the south edge and reaches the
eight partitions' ``core_clk`` pins through a trunk of two buffers and
branches of two, one and half a partition pitch. The tool builds the
register trees below it, and each SRAM hangs on a buffer of its own on the
register tree. That placement cut the hold buffers from about 18,000, with
the SRAMs on leaf nets, to 576.

The following table gives the figures at each stage. Slack is at SS for
setup and FF for hold.

===============  =========  ==========  ==========  ========
Stage            WNS (ps)   Hold (ps)   Area        Overflow
===============  =========  ==========  ==========  ========
Placement        +20.0      +4.2        46,828 um2  n/a
Clock trees      +4.1       +3.8
Global route     +4.7       +4.7                    0
Final            -28.9      -6.6        47,189 um2  0
===============  =========  ==========  ==========  ========

Sign-off passed lock, size, structure, equivalence, the RTL comparison,
crossings (10 of 10), placement, macros, grid, routing, parasitics,
corners, power (183.4 mW, of which the SRAMs draw 165.4 mW), constraints,
exceptions, coverage, the mutants and the bench. These items failed::

    slack  setup/func/SS  -28.9 ps  u_link_writer.batch_open_reg to bank 3 wd_in[47], 49 endpoints
    slack  hold/func/FF   -6.6 ps   u_apb.reg_sel_reg[1] to u_lane1/reg_sel
    slack  hold/shift/SS  -114.6 ps u_apb.u_mark_lost.transfer_data_reg[14] to data_reg[14], 295 endpoints
    slack  removal/shift  -26.7 ps  core_rst_n to u_clock.u_core_reset.stage2_reg
    clocks port_skew/func 88.0 ps   against 44.4, 26 rep_* registers on one late leaf
    electrical slew       2.52 ns   on the unbuffered scan_mode net, 142 pins
    sdc    scan ports     delays not counted from the mean clock arrival
    ir     drop           VDD 3.43 %, VSS 2.68 % against the top's share of 1.5 %
    lvs    shorts         8 shorts between constant reg_rdata bits of each partition

The LVS shorts come from the lane, whose constant outputs shared one tie
net, and were fixed there (commit 647b247). The IR drop builds up at the
SRAMs of banks 1 and 3, whose supply reaches them only through the coarse
grid over the SRAM row. Each of the other misses has a fix in the second
pass (run top-route-2). The project's own scripts on this database gave
the results below.

======================  ==============================================  ======
Script                  Figure                                          Result
======================  ==============================================  ======
scan shift              18 chains, 0 to 15 through the partitions,      pass
                        16 and 17 of 2,436 and 2,438 flip-flops
flat clocks, core_clk   insertion 579.5 ps, skew 114.0 ps at SS         fail
flat clocks, lane       245.8 ps and 14.9 ps from each partition pin    pass
flat timing, func       setup -88.1 ps at SS, hold +0.9 ps at FF        fail
flat timing, shift      sta stops with a segmentation fault             fail
======================  ==============================================  ======

The two worst flat setup paths (-88.1 and -38.4 ps) start at ``scan_in[16]``
and ``scan_in[17]``, whose functional-mode delays were not yet counted from
the mean clock arrival (the sdc item above). The next ones are the top's own
(-28.9 ps) and ``rep_ready`` (-24.3 ps). The flat session reads 844
boundary drivers only partly annotated, because sta does not join the two
levels' parasitics across the partition edge.
