.. ===========================================================================
.. lane-route-5.rst  Lane partition on the mended RTL
.. ===========================================================================

=====================
Run lane-route-5
=====================

The lane partition was built three times with ``make lane`` on 6 threads in
a new build folder, on the RTL that mends the four defects of release 1.1
(specification, section 10). The first two builds found a fault each, and
the third is the run's result. Each build took 15 to 16 minutes.

1 Hold on ``core_rst_n`` (commit f4cb1d3)
==========================================

The first build captured ``dsk_pop`` and ``dsk_align`` under the pin's own
``core_rst_n``. That gave the pin two reset gates besides its domain
register, on the 150 ps share of the port, and the hold repair could then
not buffer the pin's path into ``core_domain_rst_n_reg`` without a setup
loss on the others::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.   (5_1_grt, -3.17 ps)
    -2.3   slack (VIOLATED)   core_rst_n to u_clock.core_domain_rst_n_reg/D, FF   (6_final)

Commit 60ae0dc captures the two pins without reset. The buffer's domain
reset is one stage behind the capture, so a request captured during a core
reset meets a buffer that is still in reset, and the behaviour at the pins
is unchanged. ``core_rst_n`` again feeds its domain register alone.

2 Slew and a merged Gray bit (commit 60ae0dc)
==============================================

The flow met timing (setup +16.9 ps, hold +9.6 ps on its own extraction),
but ``signoff run`` failed two checks::

    fail slew/func/SS: 38 pins over; worst _23330_/A2 0.3462 ns (at most 0.32)
    fail unlisted/func: 1 crossings with no [[crossing]] entry:
         u_registers.u_bad_blocks.binary_count_reg[15] (lane_rclk) to
         u_registers.u_bad_blocks.u_sync.stage1_reg[15] (apb_clk)

The 38 pins are the loads of one buffered bit of the elastic buffer's read
address, 94 read mux inputs. A probe on the build's databases read 177 ps
on that net at placement and 315 ps on the global route's estimate, so the
repair to the full limit left it and detailed routing added 10 %. Commit
abb0d39 gives the lane's global route repair a margin of 15 % of the slew
and capacitance limits (``grt_repair_margin`` in the lane's setup; the top
sets none).

Synthesis of the mended RTL keeps the top Gray bit of the bad block counter
in its binary register, where release 1.1 kept that of the PRBS word
counter. The same commit moves the placement cluster and the sign-off
crossing entry that take the merged bit to the bad block counter.

3 Result (commit abb0d39)
=========================

``signoff run signoff/iller_lane.toml --record -j 4`` on the third build
ended with ``SIGNOFF PASS iller_lane: 27 passed``, and its figures replace
those of run lane-route-4 in ``runs/signoff.csv``. The bench in that run is
that of commit abb0d39, without the checks added for the defects; the final
sign-off of this layout with them is part of the top's run.

==================  =============  =============
Figure              lane-route-4   lane-route-5
==================  =============  =============
Cells (synthesis)   13,743         13,509
Setup slack (SS)    +13.6 ps       +15.1 ps
Hold slack (FF)     +7.6 ps        +8.6 ps
Worst slew (SS)     n/a            235.6 ps
Cell area           2,263 um2      2,253 um2
Power (TT)          8.25 mW        8.26 mW
IR drop             0.337 %        0.339 % VSS, 0.286 % VDD (share 0.5 %)
lane_rclk (SS)      252.3, 10.9    248.4, 13.4 ps latest arrival and skew
Verdict             PASS           PASS
==================  =============  =============

The worst setup path is now a Gray bit into its first synchronizer stage
(``u_prbs_error_bits.gray_count_reg[15]``), held by its 200 ps bound, and
the worst output is ``dsk_count[1]`` at +17.5 ps. The partition's sign-off
port bars now hold the split of specification 8.5 (712.2 ps and 7.7 ns of
external delay), which the constraints meet exactly.
