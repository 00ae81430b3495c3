.. ===========================================================================
.. top-route-10.rst  Top level with the partition's pin limits
.. ===========================================================================

=====================
Run top-route-10
=====================

Run top-route-10 is ``make top`` (8 threads) on the partition views of commit
142112a, whose Liberty gives each loaded partition input a transition limit
of 250 ps and each output its driver's capacitance limit less the
partition's own load (specification section 8.5). Every stage of the top
from the floorplan on reads those views, so the run starts there; the
partition is run lane-route-4's, unchanged. The ECO stages run, for the
first time, with the case analysis on ``scan_en`` and ``scan_mode`` lifted
while ``repair_design`` runs (commit c7c240c) and with their shared
procedures in ``eco_common.tcl`` (commit f95e488).

Floorplan to global route ran in the previous session (15:59 to 16:39 on
2026-12-24, flow commit 142112a); detailed routing and the ECO stages ran in
this one (flow commit b1d74ec, then 7828871 for the final ECO).

Stages
======

===============  ==========================================================
Stage            Result
===============  ==========================================================
5_1_grt          setup +22.61 ps, hold +13.54 ps on the global router's
                 wires after repair (-106.89 / -36.73 ps before)
5_route          0 violations; 83 minutes, 23.0 GB
5_2_eco          repair_design on the extraction: 150 slew violations,
                 107 buffers in 149 nets; 77 more after the global route,
                 103 buffers; 0 violations after detailed routing;
                 87 minutes, 24.5 GB
5_3_eco          its own extraction of 5_2_eco: setup -33.72 ps (rep_data
                 outputs from ``u_sequencer.shown_reg[0]``), hold +8.70 ps;
                 after repair +11.99 / +8.70 ps on that extraction; 66 slew
                 violations, 49 buffers; 196 nets changed; detailed
                 routing did not end (below)
===============  ==========================================================

The final ECO's detailed routing stopped 7 minutes in with DRT-1231 (``Pin
u_apb.u_next_sequence.gray_count_reg\[14\]/SE does not have access point``).
That pin's net is one of the scan-enable nets that the ECO repaired, so its
wire had been removed, and the wires of unchanged nets around the cell had
taken its access points; ``signoff help closing`` describes the same stop on
a routed block. Commit 7828871 made the ECO's routing catch DRT-1231, remove
the wires of the nets around the named pin's cell (2 um, then 4 and 6) and
route again, at most three more times, and the stage was run again with it:

========  ================================================  ===========  ======================
Attempt   Stopped on                                        Minutes in   Nets cleared for next
========  ================================================  ===========  ======================
1         ``u_apb.u_next_sequence.gray_count_reg[14]/SE``   7            280 (2 um)
2         ``u_sequencer.buffer_data_reg[0][29]/SI``         46           832 (4 um)
3         ``u_sequencer.buffer_data_reg[2][4]/SI``          about 50     1,186 (6 um)
========  ================================================  ===========  ======================

Each attempt passed the pin before and stopped on another whose net it had
cleared: a cleared net's far pins meet the same stop among the wires that
are left. The run was stopped during the fourth attempt as not converging
(03:39 UTC on 2026-12-25). Commit 037a09d kept one local clearing and then
removed every signal wire and routed the whole design from its guides, the
closing help's other remedy.

The stage ran again with commit 037a09d (03:58 to 06:20 UTC on
2026-12-25). It repeated the repair and the first two stops to the letter
(the thread count is pinned), removed the wires of 37,236 signal nets and
routed the design from its guides in the same session. That route took 67
minutes (24.2 GB) and stalled: 13,478 violations after the first pass,
2,133 after the second, then 576 from an early iteration to the 64th, each
later iteration ending at once without change. The 576 are 387 shorts, 79
end-of-line keep-out, 58 metal spacing, 31 cut spacing, 15 rechecks and 6
end-of-line spacing, spread over the whole die on M2 to M7; most pair a net
that the final ECO split with the net of its new buffer (for instance
``lane_rxd[105]`` with ``net12027``, 22 markers; ``net56`` with
``net12026``, 17, every 4 um along one M3 track). The stage failed, and make
deleted its database. The design's first detailed route, in a session of
its own (``5_route``), had ended clean from the global router's guides.
The cause of the stall was not found; the difference that could be acted
on is the session.

Commit aebe9c0 therefore drops the local clearing: on DRT-1231 the ECO
stage removes every signal wire, keeps the guides and writes its database,
and the stage's recipe routes it in a new session
(``flow/iller_gpd/eco_reroute.tcl``), as ``5_route`` does. ``5_2_eco``'s
hash file was brought up to date by hand a third time (below); ``5_3_eco``
runs again from 06:37 UTC.

So that make would not rerun ``5_2_eco`` (87 minutes) for a change of
``eco_common.tcl`` that acts only after a DRT-1231, which ``5_2_eco`` did
not meet (its log), its hash file was brought up to date by hand twice
(``make build/iller_gpd/5_2_eco.hash`` and a touch of ``5_2_eco.odb``), and a
third time for commit aebe9c0; a clean build runs it again.

A probe of ``5_2_eco.odb`` on the final ECO's extraction (OpenSTA at SS,
the views' limits) found 61 pins over their slew limit, 7 of them loaded
partition inputs (``u_lane0/lane_rxd[17]`` 284.3 ps against 250 ps, then
``u_lane3/lane_rxd[15]`` 276.2 ps), and 54 top cell inputs on ``net6419``
(one BUFx10 driving 88 inputs, up to 380.3 ps); the final ECO's repair
found 66 and added 49 buffers. The partitions' unread ``reg_wdata`` bits
read 1.2 to 1.55 ns; they have no load and no limit.

The partition's sign-off in this build folder, at commit b1d74ec on run
lane-route-4's unchanged databases: ``SIGNOFF PASS iller_lane: 28 passed;
not applicable: frozen, macros, antenna, rebuilt, levels, faults`` (22:23
to 23:18 UTC, 2 cores), lock compared.
