.. ===========================================================================
.. top-route-12.rst  Faster clock flavour for late core flip-flops
.. ===========================================================================

=====================
Run top-route-12
=====================

Run top-route-12 is ``make top`` (8 threads) at commit 114a526 in a copy of
run top-route-11's build folder, so it starts at the last ECO
(``5_4_eco``). Commit 114a526 adds one step to that stage, ahead of its
slew swaps: each flip-flop of ``core_clk`` whose clock comes more than 30
ps after the mean arrival at SS gets its leaf buffer in the faster
flavour, and where one is still late, the leaf's parent too. The flavours
of an ASAP7 cell share outline and pins, so no cell moves and no wire
changes. The reason is run top-route-11's probe: 21 port registers of the
replay port came 47.5 ps after the mean, against the 44.4 ps that
sign-off allows, behind a branch buffer 31 um from its six leaves.

Last ECO and final stage
========================

The stage ran from 13:55 to 14:03 UTC on 2026-12-25 (the final stage and
the GDS followed by 14:16) and logged::

    ECO: 51 core flip-flops more than 30.0 ps after the mean of 396.9 ps at SS
    ECO: clock buffer clkbuf_leaf_324_core_clock BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL
    ... (leaves 307 to 311, 324 and 325)
    ECO: 49 core flip-flops more than 30.0 ps after the mean of 396.8 ps at SS
    ECO: clock buffer clkbuf_6_45_0_core_clock BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL
    ECO: clock buffer clkbuf_6_50_0_core_clock BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL
    ECO: 9 clock buffers swapped; latest core flip-flop 33.4 ps after the mean at SS

A first attempt stopped at the new step with an error (a flip-flop's pin
looked up in the database by its escaped name); the step was corrected
before this run, and the commit holds the corrected step. The leaves alone
moved the late flip-flops by about 1 ps, since most of
the delay lies in the branch's long wire; the branch buffer in the faster
flavour drives that wire with a sharper edge. The slew step then swapped 35
drivers, and the same 29 unread ``reg_wdata`` drivers stay over 320 ps
(no load, no limit).

===============  ==========================================================
Figure           Result
===============  ==========================================================
Setup at SS      +17.53 ps (the flow's extraction), as in run top-route-11
Hold at FF       +6.62 ps, as in run top-route-11
Core tree, SS    457.1 ps latest, 46.4 ps skew (472.7 ps, 60.8 ps before)
Core tree, FF    286.8 ps latest, 49.0 ps skew (unchanged)
Pin probe        worst loaded partition input ``u_lane0/lane_rxd[18]``
                 249.2 ps against 250 ps; no pin over its limit
Cell area        47,224 um2
===============  ==========================================================

Sign-off
========

The partition's sign-off folder in this build folder is a copy of run
top-route-10's (``SIGNOFF PASS iller_lane`` at commit c544dc1), since the
partition's databases here are copies of the same files (``cmp``); the top's
levels check reads its verdict there.

At commit 114a526, on this build folder (14:23 to 15:36 UTC, ``signoff run
signoff/iller_gpd.toml -j 7 --record``)::

    FAIL  clocks       13 of 14 items passed
            fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row iller_gpd:clocks:port_skew/func/SS/core_clk: remove the row
    OPEN  slack        41 of 42 items passed
            fail output_hold/shift/FF: -0.001473 ns (at least 0), u_lane1/scan_out[0] to scan_out[2]; 1 of 326 endpoints miss
    figures: ... setup_slack_ns=0.017535 hold_slack_ns=-0.001473 ...
    SIGNOFF FAIL iller_gpd (not signed off): 27 passed; failed: clocks; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Port skew passes: ``port_skew/func/SS/core_clk`` reads 33.4 ps against
44.4 ps, with 0 of 1,061 port registers over (worst
``u_sequencer.slot_data_reg[0][295]``, 430.0 ps against a mean of 396.7
ps). The clocks group failed only on the pending row that the commit still
held for it; the row is removed from ``signoff/pending`` since. DRC, LVS,
IR, routing, electrical, parasitics, crossings, equivalence and the
function checks pass, and ``runs/signoff.csv`` holds this run's figures.

The one miss is the shift-mode output hold at FF of run top-route-10,
now -1.473 ps: ``u_lane1/scan_out[0]`` to ``scan_out[2]``, timed through
the partition's FF view (clock to ``scan_out[0]`` 224.5 ps) and 14 buffers of
the top (12 of them hold buffers, all in the SLVT flavour), against the
mean ``scan_clk`` arrival at the top's core flip-flops plus 8 ps. Flat
timing passes the same path (shift hold at FF +6.6 ps over all
endpoints), so the view is pessimistic here by some picoseconds. A slower
flavour for a few of those hold buffers in the last ECO would mend it
without moving a cell; that is not run yet.

The project's scripts
=====================

At commit 114a526 in this build folder (the flow's extraction of the top,
``ILLER_GPD_SIGNOFF=build/none``, and the partition's sign-off netlist and
extraction, stitched across the partition pins):

=======================================  ================================
Check                                    Result
=======================================  ================================
Flat slew and capacitance, both modes    0 over the limit at SS and FF
Flat func setup at SS                    **-14.9 ps** (``scan_in[14]``),
                                         -9.9 ps (``scan_in[12]``), FAIL
Flat func hold at FF                     +6.6 ps
Flat shift setup and hold                +4,372.2 ps at SS; hold +6.6 ps
                                         at FF; all 18 ``scan_out`` timed
Flat clocks, ``core_clk``                466.8 ps and 54.4 ps at SS,
                                         293.7 ps and 55.1 ps at FF, PASS
Gray crossings                           50, worst 148.0 ps and 55.7 ps at
                                         SS, 77.6 ps and 31.8 ps at FF,
                                         PASS (``runs/gray_crossings.txt``)
Four-state reset simulation              PASS
Scan D proof (shift mode only)           PASS
Scan shift simulation of the top         **FAIL**: timed out after 1,800 s
=======================================  ================================

The scan shift simulation ran beside sign-off (7 cores), flat timing (4)
and another run's routing (8) on 15 cores and hit the commit's 1,800 s
time-out. Commit 86704f3 raised the time-out to 3,600 s; the simulation
was started again at that commit on this run's netlists (see below).
The targets script, which reads sign-off's IR results, ran after
sign-off and passes: top SLVT share 2.5 %, utilization 51.8 % at the
start and 52.7 % at the end, channels 9.61 um, M7 33.7 % reserved, IR
drop 1.64 % (VDD) and 1.62 % (VSS) over both levels.

With the constraints and checks of commit 6b2c425 on the same databases
(probes, from that commit's checkout):

- ``make scan-d-proof``: PASS, including the new functional-mode part
  (29,210 flat top flip-flops with SE = 0; 18 ``scan_in`` ports through
  216 buffers reach 18 SI pins and nothing else).
- ``make scan-shift-top`` with the 3,600 s time-out: PASS, every chain
  shifts as traced, simulated in 1,661 s.
- ``make flat-timing FLAT_LEVELS=iller_gpd``: PASS in both modes at SS
  and FF; func setup at SS +8.0 ps (``rep_ready`` to
  ``u_sequencer.occupancy_reg[1]``), the ``scan_in`` paths cut.

The self-tests were not run on this run's databases; those of
four-state, scan shift, the old scan D proof and targets passed on run
top-route-11's (the same netlists but nine cell flavours), and the new
scan D proof self-tests passed on run top-route-10's.
