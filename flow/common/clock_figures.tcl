# ===========================================================================
# clock_figures.tcl  Clock insertion and skew at one corner
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
set final  [file join $build_dir 6_final]
open_corner $final.odb $final.spef $corner

# Arrival at a pin, early or late, of the rising clock edge (ps)
proc arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Each clock is measured from its port to the clock pins of the flip-flops
# that it reaches. Clock pins of macros and hardened blocks are left out,
# since their own registers lie behind them. The time at the port is taken
# at the pins that the port drives, which leaves out the driving cell of
# the constraints. Insertion is the latest arrival with the 5 % late
# derate, and skew is the spread of the arrivals midway between early and
# late, so that the derates do not count as skew.
# The timer fills in arrivals only once a report asks for them
report_worst_slack -max -digits 1

set block_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}

set lines {}
set failed 0
foreach clock [all_clocks] {
  set name  [get_name $clock]
  set port  [get_full_name [lindex [get_property $clock sources] 0]]
  set net   [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  set source_early ""
  set source_late  ""
  foreach pin $loads {
    set early [arrival $pin min]
    set late  [arrival $pin max]
    set source_early [expr {$source_early eq "" ? $early : min($source_early, $early)}]
    set source_late  [expr {$source_late  eq "" ? $late  : min($source_late, $late)}]
  }
  if {$source_early eq ""} {
    error "clock $name drives no pin from its port"
  }

  set count 0
  set late_max  ""
  set early_min ""
  set means {}
  set block_pins 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $block_masters} {
      incr block_pins
      continue
    }
    set early [expr {[arrival $pin min] - $source_early}]
    set late  [expr {[arrival $pin max] - $source_late}]
    set late_max  [expr {$late_max  eq "" ? $late  : max($late_max, $late)}]
    set early_min [expr {$early_min eq "" ? $early : min($early_min, $early)}]
    lappend means [expr {($early + $late) / 2.0}]
    incr count
  }
  if {!$count && $block_pins} {
    lappend lines [format "%-10s %-8s %6d  reaches hardened blocks only" $name $corner 0]
    continue
  }
  if {!$count} {
    error "clock $name reaches no flip-flop"
  }
  set skew [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  set mean [expr {[tcl::mathop::+ {*}$means] / double($count)}]

  set verdict ""
  if {[dict exists $clock_limits $name]} {
    lassign [dict get $clock_limits $name] insertion_limit skew_limit
    set ok [expr {$late_max <= $insertion_limit && $skew <= $skew_limit}]
    set verdict [format "%s against %.0f and %.0f" [expr {$ok ? "PASS" : "FAIL"}] $insertion_limit $skew_limit]
    if {!$ok} {
      set failed 1
    }
  }
  lappend lines [format "%-10s %-8s %6d %9.1f %9.1f %9.1f %7.1f  %s" \
    $name $corner $count $early_min $mean $late_max $skew $verdict]
}

set handle [open $::env(RESULT) w]
puts $handle [format "%-10s %-8s %6s %9s %9s %9s %7s  %s" clock corner sinks earliest mean latest skew limits]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]

if {$failed} {
  error "a clock misses its limits at the $corner corner"
}
