.. ===========================================================================
.. top-route-9.rst  Top level, last ECO stage: faster flavour near the slew limit
.. ===========================================================================

=====================
Run top-route-9
=====================

Run top-route-9 is ``make top`` at commit a348562 (8 threads). Every stage up
to ``5_3_eco`` is run top-route-8's (inputs unchanged). A new last stage,
``5_4_eco`` (flow/iller_gpd/eco_vt.tcl), extracts the final ECO's routed
database in a session of its own, lowers the slew limit by 16 ps and swaps
each driver over it to the SLVT flavour of the same cell, which has the same
outline and pins, so no cell or wire moves. It answers run top-route-8's two
sign-off slew misses (place7914 334.1 ps, input585 320.5 ps).

The stage swapped 57 drivers, among them place7914 and input585
(``5_4_eco.log``). Its own slew readings are not trustworthy: it read up to
1,560 ps on the BUFx5 drivers of the nets into the partitions, where the
final stage's extraction of the same layout finds no pin over 320 ps. The
cause was not found in this session: two diagnostic sessions that read
the same SPEF onto the same database, with and without a placement estimate
ahead of it, but did not lower the limit with ``set_max_transition``, found
no pin over 320 ps, so the lowered limit or the report under it is the
suspect. The swaps are harmless to timing, as the figures below show,
but the stage swaps more than it needs to; it is listed as a weakness.

The cause was found in the next session, and the readings were right.
``set_max_transition`` on the design puts a limit on the partitions' pins,
which their Liberty views leave without one, so the stage saw the real slew
at those pins. A session on the final database and extraction read 1,540 ps
at ``u_lane7/reg_wdata[18]`` (a bit the partition does not read) and, on
loaded pins, 610 ps at ``u_lane7/scan_in[0]``, 502 ps at
``u_lane7/reg_addr[2]`` and 487 ps at ``u_lane7/dsk_align``, 39 loaded pins
over 320 ps in all. Neither the flow's repair nor sign-off's electrical
group checks a pin without a limit, and flat timing did not join the
crossing nets' parasitics, so none of them saw it. Commit 142112a gives the
views the limits; the top has not been rerun with them.

Flow (``6_final.summary.txt``, ``6_final_electrical.txt``): setup +23.30 ps,
hold +3.81 ps, no pin over the slew limit; ``core_clk`` 445.1 ps latest and
36.3 ps skew on the top's registers at SS.

``signoff run signoff/iller_gpd.toml -j 8 --record`` (4,456 s) ended::

    SIGNOFF PASS iller_gpd: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record
    setup_slack_ns=0.02464 hold_slack_ns=0.003814 power_mw=182.55

``signoff run signoff/iller_lane.toml -j 4 --record`` in the same build
folder, this session, on run lane-route-4's unchanged databases: ``SIGNOFF
PASS iller_lane: 27 passed`` (1,919 s), figures as before.

The project's scripts on these databases (flow's top netlist and SPEF,
sign-off's for the lane), all run in this session:

- ``make flat-timing``: every check passes; func setup +22.1 ps at SS, hold
  +3.8 ps at FF; shift hold +3.8 ps at FF (-11.2 ps in run top-route-7).
- ``make flat-clocks``: ``core_clk`` over both levels 471.9 ps and 64.5 ps at
  SS; lane clocks 248.2 ps and 10.9 ps. PASS.
- ``make gray-crossings-record RUN=top-route-9 GRAY_COMMIT=a348562``: 50
  crossings, worst 148.0 ps and 55.6 ps at SS. PASS.
- ``make targets``: SLVT 2.9 % at the top (2.7 % before the swaps),
  utilization 51.8 % starting, channels 9.61 um, M7 33.7 %, IR 1.31 % /
  1.29 % at the top, 1.64 % / 1.63 % in total. PASS.
- ``make scan-shift``, ``four-state``, ``scan-d-proof``: PASS.
- Self-tests, each failing on its bad input as it must: four-state,
  scan-shift, scan-d-proof, flat-timing, flat-clocks, gray-crossings,
  targets.
- ``make handoff RUN=top-route-9``: views of both levels with manifests;
  model timing within 20 ps of flat timing (largest difference 12.4 ps at
  the top, 6.1 ps at the lane); pin orders agree with the databases.

The layout picture ``iller_gpd_final.png`` is of this run.

Flat timing on stitched parasitics
==================================

Flat timing was run again on this run's databases in the next session
(commit a1d5c0f), with the two levels' parasitics stitched into one SPEF of
the top per corner: 972 crossing nets merged, none left partly annotated
(972 before). ``make flat-timing``, ``flat-clocks`` and ``gray-crossings``
with ``BUILD`` at this run's folder:

====================================  =====================  =====================
Figure                                Per-level SPEFs        Stitched
====================================  =====================  =====================
func setup at SS                      +22.1 ps               +22.1 ps
func and shift hold at FF             +3.8 ps                +3.8 ps
slew over 320 ps (SS / FF)            not checked            74 / 49 pins, FAIL
capacitance over the Liberty limits   not checked            0
``core_clk`` flat at SS               471.9 ps, 64.5 ps      471.9 ps, 64.5 ps
``core_clk`` flat at FF               281.5 ps, 46.2 ps      289.5 ps, 51.7 ps
lane clocks at SS, worst copy         248.2 ps, 10.9 ps      254.6 ps, 10.9 ps
Gray crossings, worst at SS           148.0 ps, 55.7 ps      148.0 ps, 55.7 ps
====================================  =====================  =====================

The slew misses are the partition-pin wires above, now seen at the loads
inside the partitions. The worst are the loads of the static ``scan_mode``
pin in partitions 5 to 7 (1,375 ps at ``u_lane7/_24147_/A`` at SS), then
the switching inputs (``scan_in[0]``, ``reg_addr``, ``dsk_align``,
``apb_rst_n``). Timing itself does not move, because the paths that set the
worst slacks lie inside the partitions or in the top.
