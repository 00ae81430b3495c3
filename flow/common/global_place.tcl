# ===========================================================================
# global_place.tcl  Port buffers and timing-driven global placement
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage $::env(INPUT)

# Every port that switches gets its own buffer next to the pin
buffer_ports

global_placement -timing_driven -density $place_density

source [file join $flow_dir common cluster_crossings.tcl]

# Buffers added above get their supplies
global_connect

tee -file [file join $report_dir 3_1_gpl_area.txt] {report_design_area}
write_stage $::env(RESULT)
