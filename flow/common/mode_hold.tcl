# ===========================================================================
# mode_hold.tcl  Hold repair in the level's second mode
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

# A level with one mode passes its database on unchanged
if {$hold_mode eq ""} {
  file copy -force $::env(INPUT) $::env(RESULT)
} else {
  set ::clock_tree_built 1
  open_stage $::env(INPUT) [dict get $mode_sdcs $hold_mode]
  foreach port $hold_mode_free {
    unset_case_analysis [get_ports $port]
  }
  estimate_parasitics -placement

  set stage 4_2_${hold_mode}_unrepaired
  source [file join $flow_dir common report_timing.tcl]

  repair_timing -hold -hold_margin $hold_margin -verbose
  global_connect
  detailed_placement
  check_placement -verbose

  estimate_parasitics -placement
  set stage 4_2_$hold_mode
  source [file join $flow_dir common report_timing.tcl]

  write_stage $::env(RESULT)
}
