.. ===========================================================================
.. top-place-2.rst  Top placement after the RTL pipeline fixes
.. ===========================================================================

=====================
Run top-place-2
=====================

The top level was placed again with the RTL of commit 44c2fc7 and the flow
of the same commit, which now runs repair_timing after detailed placement.
The partitions are read through the lane's own LEF and Liberty views from
its routed database. Clocks are ideal, with 5 % OCV and the setup
uncertainty of 26.7 ps.

The RTL changes that led here register the local writer's stored-count
update before it reaches the batch table, split the credit unit's flit
arithmetic over two cycles, and capture ``rep_ready`` before the output
buffer logic. The replay latency stays at 8 cycles, and all eleven
testbench runs pass on that RTL. The report gives these lines::

    worst slack max 3.15
    tns max 0.00
    worst slack min 5.52
    3.2   core_clk  14  u_local_writer.head_reg[27]/QN  u_local_writer.header_error_event_reg/D
    11.6  core_clk  16  u_credit.sent_pending_count_reg[0]/QN  u_credit.ahead_flits_reg[0][4]/D

The following table compares the two placements.

==========================  ==============  ==============  ==============
Figure                      top-place-1     top-place-2     target
==========================  ==============  ==============  ==============
worst setup slack, SS       -203.9 ps       +3.2 ps         about -44 ps
total negative slack        -300.5 ns       0               0
worst hold slack, FF        +12.8 ps        +5.5 ps         0
utilization                 52.8 %          52 %            52 % start
==========================  ==============  ==============  ==============

The run was made in a build folder of its own, outside build/, from the
same committed scripts. No clock tree is built yet, so the paths that cross
the partition pins rest on the partition's Liberty view and ideal clocks.
