# ===========================================================================
# flat_timing.tcl  Flat setup or hold of one mode at one corner
# ===========================================================================

source [file join [file dirname [file normalize [info script]]] flat_session.tcl]

# Setup is judged at the slow corner and hold at the fast one
if {$corner eq "slow"} {
  set check setup
  set side  max
} else {
  set check hold
  set side  min
}

set worst      [sta::worst_slack_cmd $side]
set total      [sta::total_negative_slack_cmd $side]
set violations [sta::endpoint_violation_count $side]
if {$worst > 1e-3} {
  error "no $check check found in $level, mode $mode"
}
set worst_ps [expr {$worst * 1e12}]
set total_ps [expr {$total * 1e12}]

# Worst five paths over every path group
set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
set ends [lrange $ends 0 4]

# ===========================================================================
# Report
# ===========================================================================

set result $::env(RESULT)
set handle [open $result w]
puts $handle "Flat $check of $level, mode $mode, $corner corner"
puts $handle ""
foreach note $session_notes {
  puts $handle $note
}
puts $handle ""
puts $handle [format "%-22s %12s" "WNS (ps)" [format %.1f $worst_ps]]
puts $handle [format "%-22s %12s" "TNS (ps)" [format %.1f $total_ps]]
puts $handle [format "%-22s %12d" "violating endpoints" $violations]
puts $handle ""
puts $handle "Worst five paths:"
close $handle

sta::set_report_path_format summary
sta::redirect_file_append_begin $result
sta::report_path_ends $ends
sta::redirect_file_end

set verdict [expr {$worst < 0.0 ? "FAIL" : "PASS"}]
set handle [open $result a]
puts $handle [format "%s %s %s %s %s WNS %.1f ps" $verdict $level $mode $corner $check $worst_ps]
close $handle
puts [format "%s %s %s %s %s WNS %.1f ps, TNS %.1f ps, %d violating" \
  $verdict $level $mode $corner $check $worst_ps $total_ps $violations]

if {$verdict eq "FAIL"} {
  exit 1
}
