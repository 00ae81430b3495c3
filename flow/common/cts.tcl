# ===========================================================================
# cts.tcl  Clock trees, then timing repair against them
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage $::env(INPUT)

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

# The level's script places its clock roots and builds its trees
source [file join $flow_dir $level clock.tcl]

estimate_parasitics -placement
detailed_placement

# Port delays count from the mean clock arrival from here on, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_checked_sdc $flow_sdc
estimate_parasitics -placement

set stage 4_1_cts_unrepaired
source [file join $flow_dir common report_timing.tcl]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set stage 4_1_cts
source [file join $flow_dir common report_timing.tcl]
report_clock_skew -setup -digits 1 > [file join $report_dir 4_1_cts_skew.txt]
report_cell_usage -file [file join $report_dir 4_1_cts_cells.txt]

write_stage $::env(RESULT)
