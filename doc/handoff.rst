.. ===========================================================================
.. handoff.rst  Integration notes of both levels
.. ===========================================================================

=============================
Iller-GPD integration notes
=============================

Iller-GPD is delivered as two hardened levels. The lane partition
``iller_lane`` is placed eight times inside the top level ``iller_gpd``, and
the top holds the partitions, sixteen ``fakeram_256x64`` SRAMs and its own
logic. A chip integrator places ``iller_gpd`` as one hard block from the views
described here. The ports, formats and registers are given in the Iller-GPD
interface, and the units and budgets in the Iller-GPD specification. Neither
is repeated here.

Both levels end with ``SIGNOFF PASS`` of the project's sign-off command,
with ``--release``, in run release-1.3 (release 1.3, commit f881589), whose
flat timing, flat clocks, Gray-crossing report and target scripts pass on
the same databases. The hand-off of this revision is built from that run's
build folder (``make handoff RUN=release-1.3 LANE_COMMIT=f881589
TOP_COMMIT=f881589``, on commit 6fb34ae, whose only change to the project's
scripts after f881589 is the model check's), and every figure here comes
from run release-1.3 unless it names another run.
Section 10 lists what stays open.

1 Hand-off views
================

``make handoff RUN=name`` writes the views of each level into
``build/handoff/LEVEL/`` from the level's routed database. It builds no flow
stage, so ``make lane`` and ``make top`` must have run before it. The views
are listed in the following table.

=============================  ==========================================================
File                           Content
=============================  ==========================================================
``LEVEL.odb``, ``LEVEL.gds``   routed database and layout of the level
``LEVEL.v``                    final netlist
``LEVEL.spef``                 parasitics of the final extraction (ASAP7 has one set)
``LEVEL.lef``                  abstract with the pins and an obstruction on each layer
``LEVEL_ss.lib``, ``_tt``,     timing model at SS, TT and FF
``_ff``
``LEVEL.func.sdc``,            constraints of the functional and the shift mode
``LEVEL.shift.sdc``
``LEVEL.pin_order.txt``        edge, order, layer and position of every port
``manifest.txt``               sha256 of each file, with the command and commit that
                               made it and the run name
=============================  ==========================================================

The lane's Liberty files are the views that its own flow writes in the
functional mode, one OpenROAD session for each corner. The top's model is
written with ``write_timing_model`` in one session for each mode and corner,
on the flat design, in which each partition is linked by its netlist and
parasitics. A top timed against the partition's functional view cannot show
the partition chains, which shift mode clocks through the partition's own
mux. The constraints are read without ``set_driving_cell``, because a
driving cell on a clock port would be counted into every arc. The
functional model gives the timing of every port but the scan ports, and the
scan ports take their groups from the shift model.

Three checks run after the views are written, and ``make handoff-selftest``
shows each failing on a bad input of the lane.

- Every Liberty file and the LEF read in OpenROAD and hold exactly the ports
  of the pin order file, and the LEF leaves at least a third of M7 free
  (self-tests: one Liberty pin renamed, all of M7 blocked).
- The pin order file agrees with the database in edge, order, layer and
  position (self-test: ``core_clk`` moved by 1.728 um).
- The level timed by its model agrees with flat timing at its ports within
  20 ps (self-test: one setup arc 50 ps longer). The figures compared are
  the latest and earliest required times at the inputs and the latest
  arrivals at the outputs, counted from the clock edge at its source, at SS
  and FF. Both are timed at nominal delay, because the model's check arcs
  hold no derate. The top is compared in ``func`` on its functional ports and
  in ``shift`` on its scan ports. A port that the constraints bound by an
  exception of its own, such as a reset, is listed and not compared. The
  earliest arrival at an output is listed with its largest difference and
  not judged, because a Liberty arc holds one delay, which the model takes
  from the latest path.

2 Ports and pin order
=====================

Every port lies on one edge of its level, on the layer given in its pin
order file. The order counts from the west end of the north and south edges
and from the south end of the west edge. The top's ports are grouped as
follows (run release-1.3; the floorplan fixes the pins).

=================================================  ======  =====  ================
Ports                                              Edge    Layer  Position (um)
=================================================  ======  =====  ================
``lane_rxd``, ``lane_rclk``, ``lane_rst_n``        north   M5     5.3 to 515.5
``loc_*``, ``rep_*``, ``crd_*``                    south   M5     239.0 to 289.8
``core_clk``                                       south   M5     260.5
``apb_*``, ``core_rst_n``, ``scan_*``              west    M4     84.4 to 172.7
``VDD``, ``VSS``                                   grid    M9
=================================================  ======  =====  ================

The lane ports of each partition lie straight above it, 32 data bits with
``lane_rst_n`` and ``lane_rclk`` between bits 15 and 16. The outline of the top
is 520.99 x 177.12 um and that of the partition 56.05 x 68.58 um. The
partition's pins are listed below.

==================================================  ======  =====  ================
Ports                                               Edge    Layer  Position (um)
==================================================  ======  =====  ================
``lane_rxd``, ``lane_rclk``, ``lane_rst_n``         north   M5     2.7 to 53.3
``reg_*``, ``apb_clk``, ``apb_rst_n``               south   M5     2.0 to 15.8
``dsk_*``, ``core_clk``, ``core_rst_n``             south   M5     19.2 to 36.5
``scan_*``                                          south   M5     52.9 to 54.1
``VDD``, ``VSS``                                    grid    M6
==================================================  ======  =====  ================

3 Clocks
========

The four clocks are asynchronous to each other. They are given in the
following table with the figures of their trees.

===========  ============  ========  ============  ==========================================
Clock        Port          Period    Source        Tree (SS, insertion and skew)
===========  ============  ========  ============  ==========================================
lane clock   lane_rclk[n]  999.7 ps  PHY           253.6 ps and 19.3 ps from the partition pin,
                                                   253.7 ps and 19.3 ps flat in the top, limits
                                                   350 ps and 80 ps
core clock   core_clk      888.9 ps  die clock     446.5 ps and 69.7 ps flat over both levels
                                     generator     at SS, 285.6 ps and 64.6 ps at FF, limits
                                                   600 ps and 100 ps
APB clock    apb_clk       10 ns     control       298.0 ps latest and 58.1 ps of skew on the top's
                                     fabric        registers at SS, no limit
scan clock   scan_clk      10 ns     tester        not measured as a tree: shift mode
                                                   reaches each flip-flop through its
                                                   functional clock's tree
===========  ============  ========  ============  ==========================================

The lane period is the fast end of 1.000 GHz +300 ppm. ``core_clk`` enters at
the middle of the south edge and reaches the eight partitions' ``core_clk``
pins through a designed trunk. ``apb_clk`` and ``scan_clk`` enter at the west
edge. The models hold each clock's insertion delay in their arcs and in
their clock tree path arcs, so the integrator balances the chip's tree to the
port, not to the registers.

4 Modes
=======

The block has two modes, set by two static ports as given in the following
table.

===========  =============  ===========  ===============================================
Mode         ``scan_mode``  ``scan_en``  Clocks
===========  =============  ===========  ===============================================
``func``     0              0            ``lane_rclk[n]``, ``core_clk``, ``apb_clk``
``shift``    1              1            ``scan_clk`` on every flip-flop
===========  =============  ===========  ===============================================

In ``shift`` a mux at each clock root selects ``scan_clk``, the clock gates are
forced open and the synchronized resets are held inactive. The core and APB
muxes sit in the top, and the lane mux sits in each partition at its
``lane_rclk`` pin. The top's shift constraints define ``scan_clk`` on the
``scan_clk`` port and on every ``lane_rclk`` port, because the partition's
functional view cannot show that mux. The shift model therefore gives each
scan port the same arcs from each of these nine ports, and an integrator may
define ``scan_clk`` on the ``scan_clk`` port alone. The partitions do not use
the ``lane_rclk`` ports in this mode.

5 Resets
========

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer on the ungated clock of its
domain. The minimum lengths are given in the following table, and the
specification, section 6.4, gives what a reset of each domain alone clears.

=================  ======================================  ============================
Reset              Minimum length                          Clears
=================  ======================================  ============================
``core_rst_n``     32 cycles of ``core_clk`` (28.4 ns)     core logic of both levels,
                                                           lane halves of the elastic
                                                           buffers
``apb_rst_n``      8 cycles of ``apb_clk`` (80 ns)         APB registers
``lane_rst_n[n]``  16 cycles of ``lane_rclk[n]`` (16 ns)   lane ``n``, its elastic
                                                           buffer and its deskew buffer
=================  ======================================  ============================

The resets may be asserted together and released in any order. The logic
behind each synchronizer has synchronous reset, so each clock must run for
the minimum length. A stopped lane clock holds the core half of that lane's
elastic buffer in reset until the clock runs again. After ``core_rst_n`` the
link aligns again and software writes ``CONTROL`` before traffic resumes.
``loc_ready`` and ``rep_valid`` stay low during a core reset and in the first
cycle after it.

6 Scan chains
=============

There are 18 chains, given in the following table. Partition ``n`` brings its
chains out as chains ``2n`` and ``2n+1`` of the top.

===========  =================  =======================================  ========  ============
Chain        Level              Content                                  Lockup    Length
===========  =================  =======================================  ========  ============
``2n``       partition ``n``    lane-clock flip-flops                    none      1,111
``2n+1``     partition ``n``    core, then APB flip-flops                one       1,930
16           top                core, then APB flip-flops                one       2,444
17           top                core, then APB flip-flops                one       2,446
===========  =================  =======================================  ========  ============

The lengths are those that ``make scan-shift`` traced and flushed on the
final netlists. The lockup latch is a
negative-level latch (``DLLx1``)
clocked on the core side, because the core flip-flops see ``scan_clk`` after
the whole core tree and the APB flip-flops before it. Each chain shifts on the rising
edge of ``scan_clk``. The constraints time the tester's inputs as driven
between 0 and 4 ns after the clock edge and its outputs as sampled 4 ns
before the next edge, counted from the mean clock arrival at the registers.
Each partition chain's ``scan_out`` keeps its hold check from the partition
pin that launches it. Chain ``2n+1`` starts at a core flip-flop of
partition ``n``, which takes ``scan_clk`` late against the mean arrival;
the top delays each of these eight ``scan_in`` nets by at
least 30 ps at FF with buffers at the partition pin, so the tester's 0 ps
hold window holds there (specification, section 6.2). The partition's
Liberty view has no arc at its ``scan_in`` pins, so only flat timing checks
these paths.

7 Power
=======

The top's supply pins ``VDD`` and ``VSS`` are straps on M9 over the whole
outline, with M8 below them. Each partition has its supply pins on M6 and is
joined from the top's grid. Over the SRAM row each rail has a bump every
21.6 um. The static IR-drop limit of 2.5 % is shared out
as given in the following table.

==============  ===========  =====================================
Level           Share        Measured
==============  ===========  =====================================
partition       0.5 %        VDD 0.33 %, VSS 0.37 %
top             2.0 %        VDD 1.31 %, VSS 1.28 %
total           2.5 %        VDD 1.64 %, VSS 1.64 %
==============  ===========  =====================================

The drops add, so a partition's own drop comes on top of the top's at its
supply pins. Each SRAM is taken to draw 3 mW more than its Liberty view
gives, about 10.3 mW in all, which sign-off adds to each SRAM's own
Liberty power; the top drew 180.95 mW in sign-off's power group. An SRAM that draws more needs the grid
checked again.

8 Routing over the block
========================

The block routes on M1 to M7, and M8 and M9 carry its power. A third of the
M7 tracks is kept free for the chip's cross-die fabric, in 55 vertical
stripes of 50 tracks (3.2 um) every 150 tracks (9.6 um) over the whole
height of the outline. The stripes hold 33.7 % of the tracks with no wire
inside them (``make targets``). The integrator may route the
fabric in these
stripes on M7 and nowhere else over the block. The abstract blocks the
whole outline on M1 to M6, M8 and M9 and blocks M7 outside the stripes,
which the floorplan's obstructions give. OpenROAD's abstract would block all
of M7, so the hand-off writes the M7 obstruction again as the outline less
the stripes.

9 Constraints to keep
=====================

The models carry the block's timing from each port to its registers, and
the chip's constraints must give the block the port budgets below. An input
delay is the time from the clock edge until the data is at the pin, and an
output delay is the time that the outside needs after the pin. Each is counted from the mean clock arrival at the
block's registers, except the lane inputs, which are counted from the lane
clock at the pin because the PHY launches beside the pins.

==================================  ==========  =========  ===========  ===========
Ports                               Clock       Direction  Max delay    Min delay
==================================  ==========  =========  ===========  ===========
``lane_rxd`` of lane ``n``          lane_rclk   in         350 ps       40 ps
``loc_valid``, ``loc_data``         core_clk    in         400 ps       0 ps
``rep_ready``                       core_clk    in         445 ps       0 ps
``loc_ready``                       core_clk    out        400 ps       0 ps
``rep_*``, ``crd_*``                core_clk    out        445 ps       0 ps
``apb_*``                           apb_clk     in, out    4 ns         0 ns
==================================  ==========  =========  ===========  ===========

The inputs are timed with a ``BUFx4_ASAP7_75t_L`` driving each of them, and
the outputs with 5 fF of load. The resets are asynchronous. Each is bounded
to one period of its clock at its synchronizer and has no hold check, and
the model holds no such bound, so the chip's constraints keep it. The clocks
carry 3 % of their period as setup uncertainty and 8 ps as hold
uncertainty, with 5 % OCV on cells and nets.

The models have two limits that the chip's timing must allow for. Their
check arcs are written at nominal delay, so the chip's derate reaches only
their delay arcs. Each output arc holds the delay of the latest path, so
the model gives no earliest arrival, and hold at the registers that take
the block's outputs would read optimistic. The model check's report
(``build/handoff/checks/model.iller_gpd.txt``) gives the largest difference
(14.0 ps over 3,560 port figures, within the check's 20 ps).
Hold at the block's outputs and sign-off of the whole chip must therefore
use the netlists and parasitics, as the project's flat timing does.

10 Open items
=============

The following items are open in this revision.

- A core reset of one die alone while the peers run is not covered
  (specification, section 6.5). The block restarts at sequence 0 with full
  credits assumed, and rejoining running peers needs a restart of the link
  layer and of the peers.
- The lane's Liberty files hold its functional timing only, so its scan
  ports carry no arcs, and the top's own timing and sign-off end
  unconstrained at the partition's ``scan_in`` pins. Flat timing and the
  top's model cover the partition chains in ``shift``, and the top's func
  constraints cut the paths from ``scan_in`` with a false path, proved by
  ``make scan-d-proof`` (specification, section 6.2).
- The TT models are written like the others but are not compared with flat
  timing.
- The partitions leave ``reg_wdata[31:3]`` unread, and the top's 29 cells
  that drive those pins stay over the 320 ps slew limit (471.8 to
  1,463.5 ps at SS on the last ECO's extraction). The pins have no load inside the
  partition and no limit in its view, so sign-off's electrical group
  passes.
- ``scan_out[0]`` has +7.0 ps of hold at FF in ``shift`` at sign-off,
  against 14.6 ps on the flow's extraction after the last ECO, whose
  target is 14 ps.
- The margins are small. The top's setup slack is +24.8 ps at SS and its
  hold slack +9.4 ps at FF inside, at sign-off. Flat timing over both
  levels reads +5.3 ps of func setup at SS, at the input ``rep_ready``,
  and +8.3 ps of hold at FF. The partition has +10.7 ps and +6.5 ps.
