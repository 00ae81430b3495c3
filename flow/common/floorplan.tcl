# ===========================================================================
# floorplan.tcl  Floorplan stage, netlist to gridded outline
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

read_views
read_verilog $::env(NETLIST)
link_design $design
set_dont_use $dont_use_cells

# ABC's buffers go before the outline is sized. Placement repair puts back
# the ones that slew and load need.
remove_buffers

# The constraints name scan flip-flop pins, so they are read after the swap
source [file join $flow_dir common scan_swap.tcl]
read_checked_sdc $flow_sdc

source [file join $flow_dir $level floorplan.tcl]

tee -file [file join $report_dir 2_floorplan_area.txt] {report_design_area}
write_stage $::env(RESULT)
