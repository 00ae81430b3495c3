# ===========================================================================
# place.tcl  Repair, detailed placement and placed timing
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage $::env(INPUT)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Every mode holds scan_en by case analysis, so the resizer would leave its
# net on a single driver. The case is lifted while the design is repaired,
# so that the net gets a buffer tree, and then set back as the functional
# constraints have it.
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable]} {
  unset_case_analysis $scan_enable
}
repair_design
if {[llength $scan_enable]} {
  set_case_analysis 0 $scan_enable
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
