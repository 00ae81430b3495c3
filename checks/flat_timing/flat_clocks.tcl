# ===========================================================================
# flat_clocks.tcl  Flat clock insertion and skew at one corner
# ===========================================================================

source [file join [file dirname [file normalize [info script]]] flat_session.tcl]

# ===========================================================================
# Limits of the specification (ps)
# ===========================================================================

set core_insertion_limit 600.0
set core_skew_limit      100.0
set lane_insertion_limit 350.0
set lane_skew_limit       80.0

# ===========================================================================
# Arrivals
# ===========================================================================

# Arrival of the rising clock edge at a pin, early or late (ps)
proc arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

# A clock's time at a port or partition pin is taken at the leaf pins of
# the net behind it, which leaves out the driving cell of the constraints.
# Insertion is the latest late arrival at a register clock pin, and skew the
# spread of the arrivals midway between early and late, so that the derates
# do not count as skew. Clock gates and latches are no sinks.
proc clock_row {clock net limits} {
  global corner

  set source_early ""
  set source_late  ""
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    set early [arrival $pin min]
    set late  [arrival $pin max]
    set source_early [expr {$source_early eq "" ? $early : min($source_early, $early)}]
    set source_late  [expr {$source_late  eq "" ? $late  : min($source_late, $late)}]
  }
  if {$source_early eq ""} {
    error "[get_full_name $net] drives no leaf pin"
  }

  set scope [file dirname [get_full_name $net]]
  set late_max  ""
  set early_min ""
  set means {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {$scope ne "." && ![string match $scope/* [get_full_name $pin]]} {
      continue
    }
    set early [expr {[arrival $pin min] - $source_early}]
    set late  [expr {[arrival $pin max] - $source_late}]
    set late_max  [expr {$late_max  eq "" ? $late  : max($late_max, $late)}]
    set early_min [expr {$early_min eq "" ? $early : min($early_min, $early)}]
    lappend means [expr {($early + $late) / 2.0}]
  }
  if {![llength $means]} {
    error "$clock reaches no flip-flop behind [get_full_name $net]"
  }
  set skew [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  set mean [expr {[tcl::mathop::+ {*}$means] / double([llength $means])}]

  set verdict "-"
  if {[llength $limits]} {
    lassign $limits insertion_limit skew_limit
    set verdict [expr {$late_max <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
  }
  return [format "%-12s %-24s %-6s %6d %9.1f %9.1f %9.1f %7.1f  %-5s %s" \
    $clock [get_full_name $net] $corner [llength $means] $early_min $mean $late_max $skew $verdict \
    [expr {[llength $limits] ? [format "%.0f / %.0f" {*}$limits] : ""}]]
}

# ===========================================================================
# Clocks
# ===========================================================================

# The core clock is judged over the registers of every partition and the
# top together, and each lane clock from its partition pin. Alone, the
# partition is judged on its lane clock, and its other clocks are listed.
# The timer fills in arrivals only once a report asks for them
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set rows {}
if {$level eq $partition} {
  lappend rows [clock_row lane_rclk [get_nets lane_rclk] [list $lane_insertion_limit $lane_skew_limit]]
  lappend rows [clock_row core_clk  [get_nets core_clk] {}]
  lappend rows [clock_row apb_clk   [get_nets apb_clk] {}]
} else {
  lappend rows [clock_row core_clk [get_nets core_clk] [list $core_insertion_limit $core_skew_limit]]
  foreach instance $partitions {
    set lane_clock lane_rclk_[string range $instance [string length u_lane] end]
    lappend rows [clock_row $lane_clock [get_nets $instance/lane_rclk] [list $lane_insertion_limit $lane_skew_limit]]
  }
}

# ===========================================================================
# Report
# ===========================================================================

set handle [open $::env(RESULT) w]
puts $handle "Flat clock figures of $level, mode $mode, $corner corner (ps)"
puts $handle ""
foreach note $session_notes {
  puts $handle $note
}
puts $handle ""
puts $handle [format "%-12s %-24s %-6s %6s %9s %9s %9s %7s  %-5s %s" \
  clock from corner sinks earliest mean latest skew check limits]
puts $handle [join $rows "\n"]
close $handle
puts [join $rows "\n"]

if {[llength [lsearch -all -regexp $rows {\sFAIL\s}]]} {
  exit 1
}
