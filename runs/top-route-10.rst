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

Final ECO with the route in a new session
=========================================

``5_3_eco`` ran again at commit aebe9c0 (06:37 to 08:00 UTC). The repair
and the first stop were the same as before (``u_apb.u_next_sequence.
gray_count_reg[14]/SE``, 7 minutes into the route); the stage removed the
wires of 37,516 signal nets and wrote its database, and a new session
(``eco_reroute.tcl``) routed it from the guides: 12,902, 1,557, 1,119, 22
and then 0 violations, in 57 minutes and 22.4 GB, against 12,496, 1,610,
955, 39, 2, 1, 1 and 0 in ``5_route``. The last ECO (``5_4_eco``, 3
minutes) swapped 36 drivers to the SLVT flavour; 29 drivers stay over 320
ps, all BUFx5 cells that drive ``reg_wdata`` bits that no partition reads
(no load, no limit; below). The final stage took 9 minutes.

===============  ==========================================================
Stage            Result
===============  ==========================================================
5_3_eco          0 violations after the route in a new session (57 min)
5_4_eco          36 drivers swapped to SLVT
6_final          setup +4.12 ps at SS, hold +6.02 ps at FF (the flow's
                 extraction); 47,224 um2 of cells, 53 % utilization
===============  ==========================================================

The worst setup paths end at ``u_local_writer.spare_reg[45]`` and ``[54]``
(+4.1 and +4.5 ps, from ``u_local_writer.buffer_count_reg[0]`` and
``u_sequencer.read_bank_reg[0]``). The core tree on the top's own
registers: 474.0 ps latest and 61.7 ps skew at SS, 288.1 ps and 49.8 ps at
FF (445.1 ps and 36.3 ps at SS in run top-route-9), since the new route
also laid the clock nets again.

Partition pins
==============

The pin probe (OpenSTA at SS on ``6_final`` and its extraction, every input
pin of the eight partitions) finds no pin over its limit: the worst loaded
input is ``u_lane4/lane_rxd[13]`` at 248.4 ps against 250 ps, then
``u_lane3/lane_rst_n`` at 246.4 ps (610 ps at ``u_lane7/scan_in[0]`` in run
top-route-9). 160 of the 256 unread ``reg_wdata`` pins read 440 ps to 1.43
ns; they have no load inside the partition and no limit in its view, and
were left.

Flat timing, clocks and Gray crossings
======================================

Run on this run's final databases with the flow's netlist and extraction of
the top (``ILLER_GPD_SIGNOFF=build/none``) and the partition's sign-off
netlist and extraction, stitched across the partition pins (1,011 nets):

=======================================  ================================
Check                                    Result
=======================================  ================================
Flat slew and capacitance, both modes    0 over the limit at SS and FF
Flat func setup at SS                    **-17.9 ps** (2 endpoints), FAIL
Flat func hold at FF                     +6.0 ps
Flat shift setup and hold                +4,372.7 ps at SS; hold +6.0 ps
                                         at FF; all 18 ``scan_out`` timed
Flat clocks, ``core_clk``                474.0 ps and 61.7 ps at SS,
                                         293.9 ps and 54.8 ps at FF
Lane clocks from each pin                252.4 ps and 10.9 ps at SS
Gray crossings                           50, worst 148.0 ps and 55.7 ps at
                                         SS, 77.6 ps and 31.8 ps at FF
                                         (``runs/gray_crossings.txt``)
=======================================  ================================

The two failing paths start at top input ports and end on the scan input
of the first flip-flop of a partition's chain 0: ``scan_in[14]`` to
``u_lane7/u_registers.u_prbs_error_words.gray_count_reg[9]/SI`` (-17.88 ps)
and ``scan_in[12]`` to the same flip-flop in ``u_lane6`` (-9.76 ps). The top's
func SDC gives ``scan_in`` 100 ps of input delay against the chain's clock;
the partition's func SDC holds its ``scan_in`` ports at 0, so its func view
has no arc on them, and the top's repair and sign-off do not see these
paths. In run top-route-9 they met (flat func setup +22.1 ps); the new
route of the whole top lengthened them. The levels' constraints disagree,
and the fix (a proof that SI is unused at ``scan_en`` = 0, or a budget in
the partition's view) changes an SDC and reruns the top from its floorplan.
This is in ``signoff/pending`` as ``flat_timing.scan_in_func``.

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

Sign-off and the project's scripts
==================================

At commit ed07548, on this build folder (08:13 to 09:21 UTC, ``signoff run
signoff/iller_gpd.toml -j 7 --record``)::

    FAIL  slack        41 of 42 items passed
            fail output_hold/shift/FF: -0.001464 ns (at least 0), u_lane1/scan_out[0] to scan_out[2]; 1 of 326 endpoints miss
    FAIL  clocks       12 of 13 items passed
            fail port_skew/func/SS/core_clk: 0.048673 ns (at most 0.044445), u_sequencer.slot_data_reg[0][40]/CLK at 0.4457, mean 0.3971; 20 of 1061 port registers over
    figures: ... setup_slack_ns=0.004124 hold_slack_ns=-0.001464 ...
    SIGNOFF FAIL iller_gpd (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Electrical, parasitics, corners, grid, IR, DRC, LVS, routing and the rest
pass. Both misses are on the clock tree, which the new route laid again
(above); ``runs/signoff.csv`` holds this run's figures. The partition's
sign-off, run again at commit c544dc1 on run lane-route-4's databases in
this build folder: ``SIGNOFF PASS iller_lane: 28 passed``, lock compared.

The project's scripts (``build/full``, one result a script):
``signoff: 13 passed, 1 failed``. Flat timing fails (above); flat clocks,
the Gray record, targets (SLVT 2.4 % at the top, utilization 51.8 %
starting and 52.7 % final, channels 9.61 um, M7 33.7 %, IR 1.31 % / 1.29 %
at the top and 1.64 % / 1.62 % in total), scan shift (the top's
simulation took 1,674 s of its 1,800 s time-out), four-state and the scan-D
proof pass, and each of the seven self-tests fails its bad input as it
must. ``make handoff RUN=top-route-10`` stopped at first on a missing TT
stitched SPEF (fixed in commit 244aff4) and was run again at that commit:
it passed (exit 0), its models within 20 ps of flat timing at every port
(largest difference 13.7 ps at the top, 6.1 ps at the partition).
