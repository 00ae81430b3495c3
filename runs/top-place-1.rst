.. ===========================================================================
.. top-place-1.rst  First placement of the top level
.. ===========================================================================

=====================
Run top-place-1
=====================

The top level was synthesized with the partitions and SRAMs as black boxes
and placed on its designed floorplan (`make top-place`, commit 4d143bd),
against stand-in partition views written from the lane's placed database
with the deskew depth at 32. Clocks are ideal, the slow corner has 5 % OCV
and the setup uncertainty of 26.7 ps. Placement ran without timing repair.

The floorplan came out as planned. The core is 484.7 x 162.0 um (aspect
2.99), the partition channels are 9.88 um, and 2,550 of the 7,641 M7
tracks (33.4 %) are blocked in 51 stripes. The picture
(iller_gpd_place.png) shows the deskew control and CRC under the centre of
the partition row, the writers, table and sequencer below them, and the
read registers between the SRAM pairs near mid-south.

Timing missed by far more than the 5 % of the period that placement
should reach. The report gives these lines::

    worst slack max -203.92
    tns max -300474.97
    worst slack min 12.80
    -203.9  core_clk  27  u_local_writer.started_reg/QN  u_sequencer.next_last_reg[6]/D
    -203.8  core_clk  27  u_local_writer.started_reg/QN  u_batch_table.entry_stored_reg[14][2]/D

The cause is logic depth in the RTL, not the floorplan. The worst path runs
27 levels from the local writer's state through an adder on the stored
count into the table and the sequencer's lookahead. A second family runs
33 levels from the link writer's staged source into the credit counters,
and the replay ready input reaches the output buffer through too many
gates for the 445 ps that its budget leaves. A trial with repair_timing on
this database reached -73.2 ps, which confirms that sizing alone cannot
close it.

The fix that followed is an RTL change that registers the stored-count
update, splits the credit arithmetic over two cycles and captures
``rep_ready`` before the buffer logic. Run top-place-2 shows the result.

==========================  ==============  ==============
Figure                      top-place-1     target
==========================  ==============  ==============
worst setup slack, SS       -203.9 ps       about -44 ps
total negative slack        -300.5 ns       0
worst hold slack, FF        +12.8 ps        0
utilization                 52.8 %          52 % start
top cells of its own        29,734          16,000 planned
==========================  ==============  ==============

The figures rest on stand-in partition views without a clock tree, so
paths through the partition pins are estimates.
