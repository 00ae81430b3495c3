.. ===========================================================================
.. top-route-11.rst  Final ECO route with the clock wires kept
.. ===========================================================================

=====================
Run top-route-11
=====================

Run top-route-11 is ``make top`` (8 threads) at commit 15cfdb3 in a copy of
run top-route-10's build folder. It tests one idea: run top-route-10's final
ECO removed every signal wire after a pin without access point (DRT-1231)
and routed the design again in a new session, the clock nets included, and
its sign-off then failed port skew (48.7 ps against 44.4 ps) and one
shift-mode output hold. Commit 15cfdb3 keeps the clock nets' wires through
that clearing. The change is in ``eco_common.tcl``, which ``5_2_eco`` also
reads, so make ran ``5_2_eco`` again (09:57 to 11:24 UTC on 2026-12-25).

Stages
======

===============  ==========================================================
Stage            Result
===============  ==========================================================
5_2_eco          87 minutes, 24.4 GB; the database is bit for bit run
                 top-route-10's (``cmp``), as the thread count is pinned
5_3_eco          the same repair as run top-route-10 (196 nets changed,
                 the same clock branch given a new parent), the same stop
                 on ``u_apb.u_next_sequence.gray_count_reg[14]/SE``; 36,843
                 signal nets cleared and 673 clock nets kept, then the new
                 session's route: 12,745 / 1,094 / 673 / 24 / 3 / 3 / 0
                 violations in 78 minutes, 22.6 GB
5_4_eco          the same 29 unread ``reg_wdata`` drivers over 320 ps
6_final          setup +17.53 ps at SS, hold +6.62 ps at FF (the flow's
                 extraction); 47,224 um2
===============  ==========================================================

Clock tree
==========

Keeping the clock wires changed the tree's figures by about 1 ps:

================  ===================  ===================  ===================
Core tree at SS   top-route-9          top-route-10         top-route-11
================  ===================  ===================  ===================
Latest, skew      445.1 ps, 36.3 ps    474.0 ps, 61.7 ps    472.7 ps, 60.8 ps
================  ===================  ===================  ===================

The route of the clock nets was therefore not the cause. A probe (OpenSTA
at SS on ``6_final`` and its extraction, with the mean from the SDC's own
``::clock_arrival::measure``) found the late registers on six leaves of one
branch: ``clkbuf_6_45_0_core_clock`` stands at (272.3, 23.1) um beside its
siblings, and all six of its leaves stand 31 um east of it (x = 301 to 305
um), among the replay registers of sequence slot 0. The branch's net
carries 24.5 fF, and the stage from it through ``clkbuf_leaf_308`` takes
69.8 ps against 34.7 ps for a leaf of a nearby branch::

    349.0 ^ clkbuf_4_12_0_core_clock/Y   (launch side, another branch)
    382.4 ^ clkbuf_6_48_0_core_clock/Y
    417.1 ^ clkbuf_leaf_289_core_clock/Y
   1233.1 ^ clkbuf_6_45_0_core_clock/Y   (capture side)
   1302.9 ^ clkbuf_leaf_308_core_clock/Y
   1303.4 ^ u_sequencer.slot_data_reg[0][40]/CLK

21 port registers (``u_sequencer.slot_data_reg[0][*]``) came 47.5 ps after
the mean of 396.9 ps (midway between the early and late arrival), against
the 44.4 ps that sign-off allows, and 51 flip-flops of ``core_clk`` came
more than 30 ps after it, on eight leaves. Run top-route-10's final
database has the same branch and leaves at the same places (the same
probe).

Sign-off of this run was started at 13:28 UTC and stopped after a few
minutes: the probe above showed that port skew would fail, and the cores
went to run top-route-12, which swaps the late leaves and their parents to
the faster flavour in the last ECO.
