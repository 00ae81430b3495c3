.. ===========================================================================
.. lane-route-3.rst  Lane partition signed off
.. ===========================================================================

=====================
Run lane-route-3
=====================

The lane partition was rebuilt with ``make lane`` on 6 threads from commit
647b247, which gives each constant output of the lane its own tie cell. In
run lane-route-2 the sixteen constant ``reg_rdata`` bits and both scan
outputs shared one tie net, which the top's LVS read as eight shorts between
the ports of each partition. The floorplan stage now reports::

    Constant outputs: 17 tie cells added

The LEF view is unchanged byte for byte. The Liberty views differ only in
area and in the small changes of delay that a new placement brings.
``signoff run signoff/iller_lane.toml --record`` on commit 647b247 ended
with ``SIGNOFF PASS iller_lane: 26 passed``, and its figures are in
runs/signoff.csv.

==================  =============  =============
Figure              lane-route-2   lane-route-3
==================  =============  =============
Setup slack (SS)    +49.7 ps       +41.3 ps
Hold slack (FF)     +8.8 ps        +6.3 ps
Cell area           2,264 um2      2,268 um2
Power (TT)          8.26 mW        8.28 mW
IR drop             0.345 %        0.345 %
lane_rclk (SS)      250.0, 14.9    250.2, 13.7 ps insertion and skew
Verdict             mutants open   PASS
==================  =============  =============

The flat timing of the whole design shows that the lane's own margins do not
cover the top in shift mode. Read flat, the partition's lane flip-flops take
``scan_clk`` at its ``lane_rclk`` pin and its core flip-flops through the
top's core tree, about 300 ps later, so 770 D inputs of lane-to-core
crossings miss hold by up to 356.5 ps while shifting. The lane's shift
constraints exempt only the read pointer's synchronizer. Hold exceptions on
those D inputs, which shift mode never uses, need a rerun of the lane and
are open.
