# ===========================================================================
# flat_timing.tcl  Flat setup and hold of one mode at one corner
# ===========================================================================

source [file join [file dirname [file normalize [info script]]] flat_session.tcl]

set result $::env(RESULT)
set handle [open $result w]
puts $handle "Flat timing of $level, mode $mode, $corner corner"
puts $handle ""
foreach note $session_notes {
  puts $handle $note
}
close $handle

set verdicts {}
set failed   0

# ===========================================================================
# Setup and hold over every path group
# ===========================================================================

foreach {check side} {setup max hold min} {
  set worst      [sta::worst_slack_cmd $side]
  set total      [sta::total_negative_slack_cmd $side]
  set violations [sta::endpoint_violation_count $side]
  if {$worst > 1e-3} {
    error "no $check check found in $level, mode $mode"
  }
  set worst_ps [expr {$worst * 1e12}]
  set total_ps [expr {$total * 1e12}]
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange $ends 0 4]

  set handle [open $result a]
  puts $handle ""
  puts $handle "[string totitle $check]"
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
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  lappend verdicts [format "%s %s %s %s %s WNS %.1f ps" $verdict $level $mode $corner $check $worst_ps]
  puts [format "%s %s %s %s %s WNS %.1f ps, TNS %.1f ps, %d violating" \
    $verdict $level $mode $corner $check $worst_ps $total_ps $violations]
}

# ===========================================================================
# Slew and capacitance
# ===========================================================================

# The specification's slew limit holds at every pin, partition pins and the
# leaf pins behind them included, which neither level's sign-off sees
# across the edge. Capacitance is held to the Liberty limits.
set slew_limit_ps 320.0
set_max_transition [sta::time_sta_ui [expr {$slew_limit_ps * 1e-12}]] [current_design]

foreach {check flag count_command} {
  slew        -max_slew        sta::max_slew_violation_count
  capacitance -max_capacitance sta::max_capacitance_violation_count
} {
  set count [$count_command]
  sta::redirect_string_begin
  report_check_types $flag -violators -digits 1
  set report [sta::redirect_string_end]

  set rows {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
      lappend rows [list $pin $limit $value $slack]
    }
  }
  if {[llength $rows] != $count} {
    error "$check: $count violations counted, [llength $rows] rows read from the report"
  }

  set handle [open $result a]
  puts $handle ""
  puts $handle "[string totitle $check] violations: $count"
  foreach row [lrange [lsort -real -index 3 $rows] 0 9] {
    puts $handle [format "  %-60s limit %8s  value %8s  slack %8s" {*}$row]
  }
  close $handle

  set verdict [expr {$count > 0 ? "FAIL" : "PASS"}]
  if {$count > 0} {
    set failed 1
  }
  lappend verdicts "$verdict $level $mode $corner $check: $count over the limit"
  puts [lindex $verdicts end]
}

# ===========================================================================
# Scan outputs in shift mode
# ===========================================================================

# Each scan_out must end a timed path of both checks. At the top, chains 0
# to 15 leave the partitions, so this covers the paths from each
# partition's last flip-flop through its scan_out pin.
if {$mode eq "shift"} {
  set handle [open $result a]
  puts $handle ""
  puts $handle "Scan outputs:"
  puts $handle [format "%-14s %12s %12s  %s" Port "Setup (ps)" "Hold (ps)" "Startpoint"]
  set untimed {}
  set port_count 0
  foreach port [sta::sort_by_full_name [get_ports scan_out*]] {
    incr port_count
    set name [get_full_name $port]
    set row [list $name]
    set start ""
    foreach side {max min} {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends] || [[lindex $ends 0] is_unconstrained]} {
        lappend untimed "$name ($side)"
        lappend row untimed
        continue
      }
      set slack [expr {[[lindex $ends 0] slack] * 1e12}]
      lappend row [format %.1f $slack]
      set start [get_full_name [[[[lindex $ends 0] path] start_path] pin]]
    }
    puts $handle [format "%-14s %12s %12s  %s" {*}$row $start]
  }
  close $handle
  if {$port_count == 0 || [llength $untimed]} {
    set failed 1
    lappend verdicts "FAIL $level $mode $corner scan_out: $port_count ports, untimed [join $untimed {, }]"
  } else {
    lappend verdicts "PASS $level $mode $corner scan_out: every one of $port_count ports timed for setup and hold"
  }
  puts [lindex $verdicts end]
}

set handle [open $result a]
puts $handle ""
foreach verdict $verdicts {
  puts $handle $verdict
}
close $handle

if {$failed} {
  exit 1
}
