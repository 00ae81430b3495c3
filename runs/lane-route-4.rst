.. ===========================================================================
.. lane-route-4.rst  Lane partition with its port share and shift clocking
.. ===========================================================================

=====================
Run lane-route-4
=====================

The lane partition was rebuilt from its floorplan with ``make lane`` on 6
threads from commit 940cfa9 (synthesis unchanged). The run carries three
changes. The ``dsk_*`` and ``reg_*`` ports now leave the partition exactly
its share of specification section 8.5, 150 ps and 2.0 ns, where the old
external delays of 593 ps and 6.67 ns had left it about 269 ps and 3.3 ns.
The shift constraints take the D input of every scan flip-flop out of
timing, because the library's unconditioned D arc kept 770 functional
crossings between the lane and core halves timed in run top-route-1's flat
shift timing. Each Gray register is placed beside its first synchronizer
stage after global placement and bounded at 200 ps. The outline is the
fixed one of the RTL freeze::

    Outline: cells 2066.4 um2, core 53.892 x 66.420 um, die 56.052 x 68.580 um, utilization 57.7 %
    Crossing u_elastic.write_gray_reg*: 5 bits and 5 stages at (17.26, 33.83) um
    Crossing u_elastic.read_gray_reg*: 5 bits and 5 stages at (18.75, 33.88) um

Before the change the worst output, ``dsk_count[1]``, took 166 ps from its
flip-flop's clock to the pin (QN, an inverter and the port buffer), 16 ps
over the new share. Timing repair met it, and the ports are now the
partition's worst paths::

    10.2      core_clk      2  u_deskew.dsk_count_reg[5]/QN   dsk_count[5]      (global route)

``signoff run signoff/iller_lane.toml --record`` on the run ended with
``SIGNOFF PASS iller_lane: 27 passed``, and its figures replace those of
run lane-route-3 in runs/signoff.csv.

==================  =============  =============
Figure              lane-route-3   lane-route-4
==================  =============  =============
Setup slack (SS)    +41.3 ps       +13.6 ps
Hold slack (FF)     +6.3 ps        +7.6 ps
Shift hold (FF)     n/a            +8.6 ps
Cell area           2,268 um2      2,263 um2
Power (TT)          8.28 mW        8.25 mW
IR drop             0.345 %        0.337 % (share 0.5 %)
lane_rclk (SS)      250.2, 13.7    252.3, 10.9 ps latest arrival and skew
Die area            3,844 um2      3,844 um2 (goal 3,850)
Verdict             PASS           PASS
==================  =============  =============

The setup slack fell because the port paths now have 150 ps instead of
about 269 ps. The Gray-crossing report and flat timing of this run are
taken with the top that uses its views (run top-route-3).

Sign-off in the top's build folder
----------------------------------

The top's check ``levels`` accepts the partition only where the lane's own
sign-off run lies beside the top's, under ``build/signoff/iller_lane``. The
run above was signed off in another folder, so the same databases (built
with six threads, now the Makefile's default for the lane) were signed off
again with ``signoff run signoff/iller_lane.toml -j 4`` in the build folder
of run top-route-4. It ended with ``SIGNOFF PASS iller_lane: 28 passed``
(``record`` now counts as passed against the row above), with setup
+13.6 ps and hold +7.6 ps as before.
