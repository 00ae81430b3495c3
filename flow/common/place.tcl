# ===========================================================================
# place.tcl  Repair, detailed placement and placed timing
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage $::env(INPUT)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Every mode holds scan_en and scan_mode by case analysis, so the resizer
# would leave their nets on a single driver. The cases are lifted while the
# design is repaired, so that the nets get buffer trees, and then set back
# as the functional constraints have them.
set scan_controls [get_ports -quiet {scan_en scan_mode}]
foreach port $scan_controls {
  unset_case_analysis $port
}

# A level may buffer its own nets ahead of the general repair
set repair_hook [file join $flow_dir $level repair.tcl]
if {[file exists $repair_hook]} {
  source $repair_hook
}

repair_design
foreach port $scan_controls {
  set_case_analysis 0 $port
}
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
