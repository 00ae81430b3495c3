# ===========================================================================
# setup.tcl  Settings of the iller_gpd top
# ===========================================================================

set design               iller_gpd
set flow_sdc             [file join $project_dir constraints iller_gpd.func.sdc]
set mode_sdcs            [list func  [file join $project_dir constraints iller_gpd.func.sdc] \
                               shift [file join $project_dir constraints iller_gpd.shift.sdc]]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Utilization counts the partitions, the SRAMs and the top's own cells.
# The floorplan holds the outline of the RTL freeze and reports it.
set core_utilization     0.52
set core_margin          2.16
set lane_channel_min     2.16
set lane_channel_max     10.0

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set sram_pin_channel     8.64
set sram_middle_gap      43.2
set macro_halo           1.08
set macro_orientations   {R0 MY}

# ---------------------------------------------------------------------------
# Cross-die fabric
# ---------------------------------------------------------------------------

# A third of the M7 tracks, in stripes of fabric_blocked tracks every
# fabric_period tracks over the whole outline
set fabric_layer         M7
set fabric_period        150
set fabric_blocked       50

# ---------------------------------------------------------------------------
# Layers and ports
# ---------------------------------------------------------------------------

set signal_layers        M2-M7
set clock_layers         M4-M7
set supply_pin_layer     M9
set pin_layer_vertical   M5
set pin_layer_horizontal M4
set south_pin_window     120.0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set tap_distance         25
set place_density        0.70

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# The APB block's event counters cross into the APB clock in Gray code
set crossing_clusters {}
foreach counter {crc_errors header_errors link_losses lost_batches next_sequence} {
  lappend crossing_clusters u_apb.u_$counter.gray_count_reg* u_apb.u_$counter.u_sync.stage1_reg*
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Chains 0 to 15 are the partitions' own and pass through the top in the
# RTL. The top's flip-flops make chains 16 and 17, each taking its share of
# the core flip-flops, then a lockup latch, then its share of the APB ones,
# because in shift mode the core flip-flops see scan_clk after the core tree.
set scan_chains {
  16 {core_clk apb_clk}
  17 {core_clk apb_clk}
}

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------

# Routing took 34 ps of setup slack and 11 ps of hold slack between the
# global route's estimate and the extracted layout, where nothing repairs
# any more. The repairs before routing keep those margins, with a little
# over for the partitions' views, which flat timing reads against slightly
# different clock arrivals.
set setup_margin         35.0
set hold_margin          15.0

# Shift mode gets a hold repair of its own at the fast corner, since the
# core flip-flops see scan_clk after the core tree and the APB ones before
set hold_mode            shift

# Insertion from the port and skew (ps) of the top's own flip-flops
set clock_limits {
  core_clk {600.0 100.0}
}

# The PHY holds lane_rxd for 40 ps only
set hold_inputs          lane_rxd*

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# The partition's own views exist once it is routed. Until then the top
# uses views written from the partition's latest database, whose timing is
# an estimate.
set lane_views           [file join $project_dir build iller_lane views]
set lane_lef             [file join $lane_views iller_lane.lef]
set lane_lib_name        [file join $lane_views iller_lane_%s.lib]
if {![file exists $lane_lef]} {
  set lane_lef       [file join $build_dir lane_abstract.lef]
  set lane_lib_name  [file join $build_dir lane_abstract_%s.lib]
}
lappend extra_lefs   [file join $lef_dir fakeram_256x64.lef] $lane_lef

# The partition's layout comes from its own run. The kit's SRAM has none,
# and stays an empty cell of the GDS.
lappend extra_gds    [file join $project_dir build iller_lane 6_final.gds]
set empty_gds_cells  {fakeram_256x64}

foreach {corner suffix} {slow ss fast ff typical tt} {
  lappend extra_libs($corner) [file join $lib_dir fakeram_256x64.lib]
  foreach name [list [format $lane_lib_name $suffix] [format $lane_lib_name $corner]] {
    if {[file exists $name]} {
      lappend extra_libs($corner) $name
    }
  }
}
