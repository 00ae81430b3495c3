.. ===========================================================================
.. top-route-13.rst  Top on the functional scan_in false path, with the
..                   shift-mode hold flavours of the last ECO
.. ===========================================================================

=====================
Run top-route-13
=====================

Run top-route-13 is ``make top`` (8 threads) with the top's functional
constraints of commit 6b2c425, which take the paths from the ``scan_in``
ports out of timing with a false path (specification section 6.2). The
SDC is an input of every stage from the floorplan on, so the run starts
there, in a copy of run top-route-10's build folder. Its flow commit is
03cf54d; the two commits after fb65de6 that it needed are described
below.

Floorplan to detailed route
===========================

The run's first part went from 10:18 to 14:21 UTC on 2026-12-25, with a
pause from 10:55 to 13:04 while run top-route-11 routed, since two
detailed routes at once need more memory than the machine has. A first
start at 10:00, with the false path not yet bound to the presence of scan
flip-flops, was stopped in the clock tree stage when sign-off's early
check failed that exception as matching no path in the synthesized
netlist. Every stage up to ``5_route`` wrote a database bit for bit equal
to run top-route-10's (``cmp``): the false path only removes paths that
the partition's view does not time, and the top's own chains 16 and 17,
which had slack.

ECO stages
==========

``5_2_eco`` ran from 16:11 to 17:21 UTC (4,394 s, 24.3 GB) and wrote a
database bit for bit equal to run top-route-11's.

``5_3_eco`` first stopped seven minutes in, at the partition scan inputs'
delay buffers::

    Error: eco_final.tcl, 216 eco: no arrival at eco_scan_in_buffer11964/A in the report of -to ...

The step reads the delay of its new buffers on the path from the
``scan_in`` port to the partition pin, and with the false path the timer
propagates no arrival from those ports. Commit 03cf54d lifts the exception
for that reading and sets it again after it (a trial on this run's ECO
database read the path with the exception lifted and none with it set
again). With it the stage ran from 17:39: its log lines equal run
top-route-11's (lane resets 127.2 to 129.3 ps in five buffers each,
partition ``scan_in[1]`` 48.3 to 59.1 ps in three, two far clock pins,
one branch given a parent, 196 nets changed), and its detailed route
stopped on DRT-1231 at the same pin
(``u_apb.u_next_sequence.gray_count_reg[14]/SE``), clearing 36,843 nets
and keeping the 673 clock nets. Its extraction equals run top-route-11's
but for the date line, and the database that it wrote for the new routing
session, ``5_3_eco_reroute.odb``, equals run top-route-11's bit for bit.

That routing session was not waited for here: its script and thread count
are those of run top-route-11, whose session on the same input took 78
minutes, so its result (``5_3_eco.odb`` of run top-route-11) was copied in
and the make went on from ``5_4_eco``. The same session was run again on
this run's own input, in a folder of its own, from 18:02 to 19:22 UTC
(8 threads, at a lower priority beside the last ECO and sign-off); its
database equals the copied one bit for bit (``cmp``).

The last ECO (``5_4_eco``) ran from 18:01 in two sessions (commit
98d473b). The functional one, as in run top-route-12, swapped nine clock
buffers (latest core flip-flop 33.4 ps after the mean at SS) and 35 drivers
near the slew limit; the same 29 unread ``reg_wdata`` drivers stay over 320
ps (no load, no limit). The new shift-mode session logged::

    ECO: scan_out[2] hold 4.3 ps at FF in shift mode, buffers to a slower flavour: 4, now 14.7 ps
    ECO: scan_out[0] hold 13.9 ps at FF in shift mode, buffers to a slower flavour: 1, now 17.1 ps
    ECO: 2 output ports under 14.0 ps of hold at FF in shift mode, 5 buffers swapped
    ECO: slew violators in shift mode 0 before the swaps, 0 after

The final stage and the GDS followed by 18:23, and the clock figures by
18:29.

===============  ==========================================================
Figure           Result
===============  ==========================================================
Setup at SS      +17.53 ps (the flow's extraction), as in run top-route-12
Hold at FF       +6.62 ps (functional mode), as in run top-route-12
Core tree, SS    457.1 ps latest, 46.4 ps skew
Core tree, FF    281.0 ps latest, 43.6 ps skew
Pin probe        worst loaded partition input ``u_lane0/lane_rxd[18]``
                 249.2 ps against 250 ps; no pin over its limit
Cell area        47,224 um2
===============  ==========================================================

Sign-off
========

Both levels at commit 6211948, which differs from the flow's commit
03cf54d only by the removal of the pending row for the shift-mode output
hold (``signoff run --record``, lock compared):

- The top, on this build folder, 19:01 to 20:11 UTC (``-j 7``)::

    PASS  slack        42 of 42 items passed, 2106 s
    PASS  clocks       13 of 13 items passed, 2983 s
    PASS  drc          3 of 3 items passed, 4127 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=182.47 period_ns=0.8889 setup_slack_ns=0.017535 hold_slack_ns=0.006617 timed_endpoints=18424 exceptions=26 ...
    SIGNOFF PASS iller_gpd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

- The partition, on the same build folder's lane databases (run
  lane-route-4's, unchanged since), 19:23 to 19:52 UTC (``-j 4``, in a
  folder of its own so that the top's levels check, which ran at the same
  time, read a complete one)::

    SIGNOFF PASS iller_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

  The top's levels check read the partition's sign-off of 16:26 to 16:43
  UTC at commit 98d473b (``SIGNOFF PASS iller_lane: 27 passed``), whose
  partition inputs are the same files.

Shift-mode output hold at FF passes: ``u_lane1/scan_out[0]`` to
``scan_out[2]`` reads +8.9 ps (-1.5 ps in runs top-route-10 and -12), 8.9
ps under the flow's 14.7 ps after the swap, where 5.8 ps were expected.
Port skew at SS reads 33.4 ps against 44.4 ps (0 of 1,061 port registers
over). Setup is +17.5 ps at SS and hold +6.6 ps at FF, both modes. A first
sign-off at commit 03cf54d (18:29 to 19:01 UTC) was stopped once its
slack group had failed only on the pending row that the commit still held
(``nothing fails under the pending row ...: remove the row``), so that the
run above could start at the commit without it.

The project's scripts
=====================

On this build folder (the flow's extraction of the top,
``ILLER_GPD_SIGNOFF=build/none``, and the partition's sign-off netlist and
extraction, stitched across the partition pins). Four-state, the scan D
proof, scan shift and four self-tests ran at commit 03cf54d, the rest at
6211948; the two differ only in ``signoff/pending``.

=======================================  ================================
Check                                    Result
=======================================  ================================
Flat timing, both levels, both modes     PASS at SS and FF: func setup
                                         +8.0 ps at SS, hold +6.6 ps at FF;
                                         shift setup +4,372.2 ps, hold +6.6
                                         ps at FF; no slew or capacitance
                                         miss; all 18 ``scan_out`` timed
Flat clocks, ``core_clk``                466.8 ps and 54.4 ps at SS,
                                         293.7 ps and 55.1 ps at FF, PASS
Gray crossings                           50, all within 450 ps and 100 ps
                                         at SS and FF, PASS
                                         (``runs/gray_crossings.txt``)
Four-state reset simulation              PASS (690 s)
Scan D proof                             PASS; 18 ``scan_in`` ports reach
                                         18 SI pins through 216 buffers
Scan shift simulation of the top         PASS, 18 chains, 1,513 s
Targets                                  PASS: top SLVT 2.4 %,
                                         utilization 51.8 % / 52.7 %,
                                         channels 9.61 um, M7 33.7 %, IR
                                         1.64 % / 1.62 % in all
Self-tests (four-state, scan shift,      PASS: each fails its bad input
scan D proof, targets, flat timing,
flat clocks, Gray crossings)
=======================================  ================================

The targets script first ran while the second sign-off was still writing
its folder, and failed for want of its IR results; it passed when run
again after that sign-off. ``make handoff RUN=top-route-13`` on this build folder (20:01 to
20:53 UTC) wrote both levels' views and passed its checks::

    PASS model timing: 624 port figures within 20 ps of flat timing, largest difference 6.1 ps
    PASS pin order of iller_gpd: 930 ports agree with iller_gpd.odb
    PASS model timing: 3560 port figures within 20 ps of flat timing, largest difference 13.8 ps
