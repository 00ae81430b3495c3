# ===========================================================================
# global_route.tcl  Global route, repair against its wires
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage $::env(INPUT)

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

# The router stops on overflow, and the congestion report shows where
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file [file join $report_dir 5_1_grt_congestion.rpt] -verbose

estimate_parasitics -global_routing
set stage 5_1_grt_unrepaired
source [file join $flow_dir common report_timing.tcl]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Cells that repair adds or moves are routed again incrementally
global_route -start_incremental
if {[info exists grt_repair_margin]} {
  repair_design -slew_margin $grt_repair_margin -cap_margin $grt_repair_margin
} else {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $report_dir 5_1_grt_congestion_repaired.rpt]

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
set stage 5_1_grt
source [file join $flow_dir common report_timing.tcl]
report_cell_usage -file [file join $report_dir 5_1_grt_cells.txt]

write_stage $::env(RESULT)
