.. ===========================================================================
.. lane-route-2.rst  Lane partition on the corrected reset handshake
.. ===========================================================================

=====================
Run lane-route-2
=====================

The lane partition was rebuilt from commit e6f247a with ``make lane`` on 6
threads and signed off with ``signoff run signoff/iller_lane.toml --record``.
The RTL differs from run lane-route-1 in two places. The lane half of the
``LANE_CONTROL`` handshake is now held in reset while the APB domain is in
reset, and the synchronizer that makes ``dsk_locked`` is cleared while the
core half is in reset. Detailed routing took 852 s and ended with no
violation.

Gate simulation was the reason for the run. It failed 11 of 22 runs in
lane-route-1, when a request left over from a random start reached the lane
before the APB reset had cleared it, so the lane loaded an enable of 0. The
same runs pass now on the synthesized and on the final netlist.

==================  =============  =============
Figure              lane-route-1   lane-route-2
==================  =============  =============
Setup slack (SS)    +29.6 ps       +49.7 ps
Hold slack (FF)     +8.2 ps        +8.8 ps
Gate simulation     11 of 22       22 of 22
Synthesized cells   13,738         13,743
Cell area           2,266 um2      2,264 um2
Power (TT)          8.25 mW        8.26 mW
IR drop             0.343 %        0.345 %
==================  =============  =============

The flow's own clock figures on the routed database are given below, with
the latest arrival at a register as the insertion delay.

==========  ======  ==============  =========  ==================
Clock       Corner  Insertion (ps)  Skew (ps)  Limit
==========  ======  ==============  =========  ==================
lane_rclk   SS      250.0           14.9       350 and 80, met
lane_rclk   FF      147.2           11.0       350 and 80, met
core_clk    SS      144.8           14.0       balanced at the top
apb_clk     SS      76.6            4.0        none
==========  ======  ==============  =========  ==================

The scan chains hold 1,110 lane-clock flip-flops (chain 0) and 1,930 core
and APB flip-flops with one lockup latch (chain 1). The run failed two
crossing items, both mended in the configuration and passed by a
``--only crossings`` run on the same layout. Synthesis kept the top bit of
one PRBS counter's Gray code in its binary register, which needed its own
name in the counter's entry, and the lock synchronizer's new clear needed a
gated_by entry. Mutants stay open at 13 of 20 control mutants
(signoff/pending). Every other group passed::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    OPEN  mutants      1 of 2 items passed
