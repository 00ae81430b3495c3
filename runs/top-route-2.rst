.. ===========================================================================
.. top-route-2.rst  Top level second pass, flow figures only
.. ===========================================================================

=====================
Run top-route-2
=====================

The top level was rebuilt from synthesis to GDS with ``make top`` on 8
threads from the scripts of commit f04709d, on the lane views of run
lane-route-2, in a build folder of its own. The run answers the misses of
run top-route-1. Sign-off had not finished on it when this record was
written, so every figure below is the flow's own, from the flow's
extraction, and none of the IR, clock, electrical or constraint items is
confirmed.

The IR drop of run top-route-1 built up in M9, M8 and the M6 to M7 vias
next to the SRAMs of banks 1 and 3, whose nearest supply points were 28 um
away, while the SRAM row draws about 9 W/mm2. The grid now has M7 straps in
every free stretch between the fabric stripes (9.6 um pitch, was 19.2 um)
and M8 and M9 pairs every 10.8 um (was 21.6 um), and each rail has a bump
every 21.6 um over the SRAM row (138 VDD and 162 VSS points).

Shift mode exempts the functional D inputs of the APB-to-core handshakes
and the removal of the two asynchronous resets, as the lane's shift
constraints do, and each partition chain's ``scan_out`` takes its hold from
the partition pin that launches it. The functional multicycle on
``scan_out`` is gone, and ``scan_out[14]``, the worst, meets in one cycle at
+8.0 ps. Three far clock leaves were hung on a nearer branch and five late
ones moved up one buffer. The repair margins follow the slack that run
top-route-1 lost between global route and the final database (34 ps for
setup, 11 ps for hold).

The following table compares the two runs.

==========================  ==================  ==================
Figure                      top-route-1         top-route-2
==========================  ==================  ==================
CTS, setup and hold         +4.1, +3.8 ps       +23.5, +12.8 ps
Shift hold after repair     -0.04 ps            +9.9 ps
Global route                +4.7, +4.7 ps       +8.3, +14.8 ps
Overflow                    0                   0
Detailed route              0 violations        0 violations, 56 min
Final setup (SS)            -28.9 ps, 49 ends   -9.2 ps, 2 ends
Final hold (FF)             -6.6 ps             +8.3 ps
Area                        47,189 um2          47,330 um2
==========================  ==================  ==================

The two remaining setup paths start at ``u_link_writer.batch_open_reg`` and
end at the write data of the SRAMs of banks 2 and 3. The ECO stage
(``make top-eco``) is written for them but was not run.

Sign-off's own timing and electrical groups (``--only`` run, still going
for the other groups at landing) confirm the setup figure and gave::

    FAIL  slack   40 of 42 items passed
          setup/func/SS  -9.23 ps, batch_open_reg to bank 3 wd_in[13], 2 of 11304 endpoints
          hold/shift/TT  -0.93 ps, rep_ready to u_sequencer.shown_reg[0]/D, 1 endpoint
    FAIL  electrical  slew 0.47 ns at most on 154 pins (was 2.52 ns), one driver at 24.26 fF
    PASS  power   12 of 12 items passed

Functional hold at FF, shift hold at SS and FF, and every removal check
passed in it.
