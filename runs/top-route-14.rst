.. ===========================================================================
.. top-route-14.rst  Top on the mended RTL and the lane of run lane-route-5
.. ===========================================================================

=====================
Run top-route-14
=====================

Run top-route-14 is ``make top`` (8 threads) in a new build folder, on the
RTL that mends the four defects of release 1.1 and on the partition views
of run lane-route-5 (flow commit abb0d39). The flow ran from 18:49 to
21:36 UTC on 2026-12-26, 2 h 47 min. Its last ECO stage was then run again
on flow commit 4fca585 (below).

1 Stages
========

The stage durations, from the ``logs/*.time`` files, are given in the
following table. Every stage ran once, with the final ECO's route in a
second session as in release 1.1.

=================  ========  ======  =============================================
Stage              Ended     Min.    Note
=================  ========  ======  =============================================
1_synth to 4_cts   19:27:02  14.6    floorplan from 19:17, after the lane's build
5_1_grt            19:31:43  4.7     setup +36.1 ps, hold +13.1 ps (estimate)
5_route            20:07:06  35.4    0 violations
5_2_eco            20:40:05  33.0    128 and 36 hold buffers, fresh route
5_3_eco            20:47:53  5.9     detailed route stopped on DRT-1231 at
                                     ``u_batch_table.entry_stored_reg[19][5]/SE``
5_3_eco_reroute    21:23:54  36.0    second route in a session of its own
5_4_eco            22:27:41  4.6     run again on 4fca585, section 2
6_final            22:32:57  5.3     setup +17.19 ps at SS, hold +7.14 ps at FF
=================  ========  ======  =============================================

2 Flat hold at lane 0's register request
========================================

The project's flat timing on the first final database failed one check::

    FAIL iller_gpd func fast hold WNS -2.9 ps
    u_apb.reg_sel_reg[0]/QN  u_lane0/u_registers.request_valid_reg/D  -2.91

The launching register hangs on the APB registers' subtree and is clocked
at 159 ps at FF, while lane 0's register is clocked at 286 ps through the
tree's branch to the partitions' ``apb_clk`` pins. The path already holds
three hold buffers and an inverter of the slowest flavour on the top's
side, and the top's flow and sign-off, which see the partition through its
timing view, read it as met. Commit 4fca585 makes the last ECO's
functional session swap every buffer that drives the partitions' pins
alone to the faster flavour. Seven BUFx12 went from LVT to SLVT (the
eighth is SLVT already), with no cell or wire moved::

    ECO: 7 of 8 buffers of the APB branch to the partitions swapped

Only ``5_4_eco`` and the stages after it ran again. Flat timing on the new
final database passes in both modes at both corners:

==========================  ==========  ==========
Flat figure (func)          Before      After
==========================  ==========  ==========
Hold at FF                  -2.9 ps     +5.6 ps
Setup at SS                 +15.1 ps    +15.1 ps
==========================  ==========  ==========

The worst hold path is lane 0's request register both times.

3 Sign-off
==========

``signoff run signoff/iller_gpd.toml --record -j 10`` on the final
database, with run lane-route-5's sign-off beside it, ended with ``SIGNOFF
PASS iller_gpd: 29 passed`` (``record`` not applicable, since the run
writes it), and its figures replace those of run top-route-13 in
``runs/signoff.csv``. The figures are given in the following table.

==========================  ==============  ==============
Figure                      top-route-13    top-route-14
==========================  ==============  ==============
Setup slack (SS)            +17.5 ps        +17.2 ps (``scan_out[0]``
                                            from lane 0, func)
Hold slack (FF)             +6.6 ps         +7.8 ps
Shift output hold (FF)      +8.9 ps         +11.0 ps (``scan_out[2]``)
Port skew (SS, core_clk)    33.4 ps         32.8 ps (limit 44.4 ps)
Power (TT)                  182.47 mW       181.65 mW
IR drop (VDD, VSS)          1.31, 1.29 %    1.71, 1.30 % (share 2.0 %)
Worst loaded pin slew (SS)  249.2 ps        247.1 ps (``u_lane5/lane_rxd[19]``,
                                            limit 250 ps)
Cells (synthesis)           30,760          30,723
Cell area                   5,043 um2       5,071 um2
Mutants                     28 of 30,       28 of 30, 20 of 20
                            20 of 20
Verdict                     PASS            PASS
==========================  ==============  ==============

The 29 drivers of the partitions' unread ``reg_wdata[31:3]`` pins, which
carry no load and no limit, end between 427.7 and 1,627.1 ps of transition
after the last ECO's swaps (``ECO: 29 drivers over 320.0 ps after the
swap``), against 430 to 1,439 ps in release 1.1.

.. image:: top-route-14.png

The picture is the final database of this run, drawn by
``flow/common/picture.py``; ``lane-route-5.png`` is the partition's.

4 make signoff on both levels
=============================

``make signoff SIGNOFF_FLAGS=--release`` on commit eb1f47c, in the build
folder of runs lane-route-5 and top-route-14, found every flow stage built
and ran the two levels' sign-off and the project's scripts, in two parts.
The times are UTC on 2026-12-26 and 2026-12-27.

In the first part (23:11 to 00:04), the partition's sign-off and the top's
ran side by side, because the top's flow had nothing to build. The top's
run read the partition's folder while the partition's run was rewriting
it, and failed two checks that the earlier ``--record`` run had passed::

    fail iller_lane: no run of its own has judged this GDS
    fail power_mw: 116.01, recorded as 181.65 (within 3.63)

The 116.01 mW are the top without the eight partitions' 8.26 mW each. The
partition's sign-off (``SIGNOFF PASS iller_lane: 28 passed``) and all 14
scripts and self-tests passed, so the part ended with ``signoff: 17
passed, 1 failed``. The second part is the same command in the same folder,
started at 00:04. It kept the passed steps and ran the top's sign-off
again, with the partition's run finished beside it. It ended at 00:36
with ``SIGNOFF PASS iller_gpd: 30 passed`` (lock, levels and record
compared) and ``signoff: 18 passed, 0 failed``. Its figures equal those of
the ``--record`` run in section 3.

Commit e5a86c4 makes ``make signoff`` start the top's sign-off only after
the partition's has ended.
