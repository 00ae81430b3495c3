# ===========================================================================
# place.tcl  Repair, detailed placement and placed timing
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage $::env(INPUT)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

repair_design
global_connect

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set stage 3_place
source [file join $flow_dir common report_timing.tcl]
report_cell_usage -file [file join $report_dir 3_place_cells.txt]

write_stage $::env(RESULT)
