.. ===========================================================================
.. lane-route-1.rst  Lane partition to GDS and its first sign-off run
.. ===========================================================================

=====================
Run lane-route-1
=====================

The lane partition at a deskew depth of 48 was taken through scan
stitching, clock tree synthesis, timing repair, global and detailed routing
and GDS (`make lane`), and the sign-off command was run on the result.
Detailed routing took 712 s on 8 threads and ended with no violation.

The two scan chains hold 1,110 lane-clock flip-flops (chain 0) and 1,739
core flip-flops, a lockup latch and 191 APB flip-flops (chain 1). The clock
figures, measured by the flow's own script on the routed database, are
given below against the specification's limits for the lane clock.

==========  ======  ==============  =========  ==================
Clock       Corner  Insertion (ps)  Skew (ps)  Limit
==========  ======  ==============  =========  ==================
lane_rclk   SS      253.0           34.1       350 and 80, met
lane_rclk   FF      149.2           20.4       350 and 80, met
core_clk    SS      128.4           8.5        balanced at the top
apb_clk     SS      92.4            3.8        none
==========  ======  ==============  =========  ==================

Sign-off's own extraction gave these figures::

    setup_slack_ns=0.031102 hold_slack_ns=0.009415
    cell_area_um2=2266.2 wire_length_um=59045 synth_cells=13738
    PASS  slack  36 of 36 items passed
    PASS  drc    3 of 3 items passed
    PASS  lvs    7 of 7 items passed

Setup, hold, clocks, electrical rules, routing, DRC, LVS, equivalence and
the RTL comparison passed. That run failed on sixteen constant ``reg_rdata``
outputs, two synchronizer groups whose clear needed a gated_by entry, and
the scan outputs' budget in functional mode, and its bench could not build
because the lane's configuration lacked the SRAM macro that the top-level
bench instantiates. All four were fixed in the flow and configuration, and
a second full run passed them, with these figures::

    setup_slack_ns=0.029581 hold_slack_ns=0.008187
    power_mw=8.25 ir_drop_pct=0.343

That second run still fails gate simulation in 11 of 22 runs, on the order
of the lane-half and APB resets from a random start (signoff/pending), and
has no record row yet.
