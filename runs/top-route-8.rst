.. ===========================================================================
.. top-route-8.rst  Top level, final ECO with delays on the chain-1 scan inputs
.. ===========================================================================

=====================
Run top-route-8
=====================

Run top-route-8 is ``make top`` at commit f5db833 (8 threads). Every stage up
to ``5_2_eco`` is run top-route-5's (inputs unchanged); the final ECO stage
``5_3_eco`` ran again from the ECO's routed database. It answers run
top-route-7's one flat miss, shift-mode hold at FF of -11.2 ps from
``scan_in`` to the first chain-1 flip-flop of partitions 0, 3 and 1, a path
that the partition's timing view leaves unconstrained at the top:

- each partition's chain-1 input (``u_laneN/scan_in[1]``) gets three BUFx2
  placed 3 um below the partition pin, and at least 30 ps as the stage reads
  it at FF;
- each ``lane_rst_n`` net gets five BUFx2 beside its input buffer (three in
  run top-route-7, whose lane 7 passed its flat removal check at FF by
  0.2 ps), and at least 55 ps as read.

Five earlier starts of the stage were stopped, each on a fault in how it
read the delay it had added, seen in its log before routing:

==========  ==========================================================  =================
Commit      What the stage read                                         Stopped
==========  ==========================================================  =================
f53b38a     from the pin's first arrival (extracted wire) to its         at routing
            arrival after the cut (estimated wire): 332 ps for one
            BUFx2 at partition 7's ``scan_in``, nine BUFx2 for a reset
a18199b     the same, with the cut net estimated first: unchanged        at routing
            (``est::estimate_parasitic_net`` does not replace an
            extracted net)
07a666b     path-end arrivals through the first buffer and the pin:      error after 12
            both are the endpoint's, so 0 ps                             buffers
2e535db     each pin's arrival off the report: 60 ps for one BUFx2 at    at the edits
            a reset, 160 ps at partition 7's ``scan_in``
==========  ==========================================================  =================

With ``-location`` (commit 3ea2fc5, the fifth, stopped at routing) the readings stayed the same: the first
buffer's delay is taken with the slew at the end of the wire ahead of it,
which the placement estimate makes much slower than the extraction. So
commit f5db833 sets a least number of buffers from run top-route-7's routed
figures (about 11 ps a BUFx2 at FF). The stage then read 109 ps for five
buffers at each reset and 47.5 to 192.6 ps for three at the scan inputs
(``5_3_eco.log``).

What the stage did besides: the same clock pin buffers, branch parent and
wide-net splits as run top-route-7; ``repair_design`` found 34 slew
violations (27 buffers in 30 nets); 89 hold buffers; 314 nets routed again,
0 violations. 3,169 s, 25 GB at most.

Timing in the flow::

    repaired     worst slack max +16.83   min  +8.06
    final        worst slack max +23.30   min  +3.81   (6_final.summary.txt)
                 max slew: place7914/Y 334.1 ps, input585/Y 320.5 ps (6_final_electrical.txt)

``core_clk`` 356.2 / 396.2 / 445.1 ps at SS with 36.3 ps skew, 24.3 ps at FF
(``6_clock_figures.txt``).

``signoff run signoff/iller_gpd.toml -j 8 --record`` (2,998 s) ended::

    SIGNOFF FAIL iller_gpd (not signed off): 28 passed; failed: electrical
    fail slew/func/SS: 2 pins over; worst place7914/Y 0.3341 ns (at most 0.32),
      input585/Y 0.3205 ns (at most 0.32)
    setup_slack_ns=0.02464 hold_slack_ns=0.003814

Both nets were not changed by the stage: ``place7914`` (a BUFx2) drives
``reg_wdata[1]`` to partitions 4 to 7, and ``input585`` (a BUFx3)
``scan_in[6]`` to partition 3, and both reach partition pins beside which
the stage had placed the new scan-input buffers; the detailed router moves
neighbouring wires, and these two came out longer. Run top-route-9 answers
them. Every other group passed (drc, lvs, ir, clocks, slack included).

The project's scripts on this run (the flow's top netlist and SPEF, the
lane's from sign-off):

- ``make flat-timing``: every check passes. Shift hold at FF +3.8 ps (was
  -11.2 ps), its worst five endpoints now SRAM data inputs at 3.8 to 8.5
  ps, none of them a ``scan_in`` or ``lane_rst_n`` path; func hold +3.8 ps
  at FF, setup +22.1 ps at SS.
- ``make scan-shift``, ``make four-state``, ``make scan-d-proof``: PASS
  (chains 16 and 17 of 2,444 and 2,446 flip-flops, partition chains of
  1,110 and 1,930).
- ``make gray-crossings-record RUN=top-route-8``: PASS (replaced by run
  top-route-9's).
- ``make targets``: PASS, figures as in run top-route-7.
- Self-tests run and failing on their bad inputs as they must: four-state,
  scan-shift, scan-d-proof, flat-timing, flat-clocks, gray-crossings.
  ``make flat-clocks``, ``targets-selftest`` and ``make handoff`` were
  stopped when run top-route-9 started.
