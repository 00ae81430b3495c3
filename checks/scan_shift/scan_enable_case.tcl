# ===========================================================================
# scan_enable_case.tcl  Scan enable of every scan flip-flop in shift mode
# ===========================================================================

set check_dir    [file dirname [file normalize [info script]]]
set project_dir  [file dirname [file dirname $check_dir]]
source [file join $project_dir flow common platform.tcl]
suppress_msg 1212

set level        $::env(SCAN_LEVEL)
set partition    iller_lane
set failures     0

proc report {name passed detail} {
  global failures level
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $level.$name $detail]
}

set handle [open $::env(SCAN_MASTERS)]
set scan_masters [dict create]
foreach master [split [string trim [read $handle]] "\n"] {
  dict set scan_masters $master 0
}
close $handle
if {![dict size $scan_masters]} {
  report scan_enable 0 "no scan flip-flop masters in $::env(SCAN_MASTERS)"
  exit 1
}

# ===========================================================================
# Netlists and shift constraints
# ===========================================================================

# Case analysis is a logic value, so one corner serves
foreach library $corner_libs(typical) {
  read_liberty $library
}
read_liberty [file join $lib_dir fakeram_256x64.lib]

set netlists [list $::env(SCAN_LANE_NETLIST)]
if {$level ne $partition} {
  lappend netlists $::env(SCAN_TOP_NETLIST)
}
foreach netlist $netlists {
  if {![file exists $netlist]} {
    report scan_enable 0 "netlist $netlist is missing"
    exit 1
  }
  read_verilog $netlist
}
link_design $level

# The constraints are read without a clock tree, so that the port delays
# need no timing update
set mode_sdc [file join $project_dir constraints $level.shift.sdc]
if {[catch {read_sdc $mode_sdc} sdc_error]} {
  report scan_enable 0 "[file tail $mode_sdc] could not be read: $sdc_error"
  exit 1
}

# ===========================================================================
# Logic value at every scan enable pin
# ===========================================================================

# The value is what case analysis and tie cells give the pin, after
# propagation through the buffers of the scan enable tree
set values   [dict create]
set offenders {}
foreach instance [get_cells -hierarchical *] {
  set master [get_property $instance ref_name]
  if {![dict exists $scan_masters $master]} continue
  dict incr scan_masters $master
  set pin [get_pins -quiet [get_full_name $instance]/SE]
  if {$pin eq ""} {
    set value none
  } else {
    set value [sta::pin_sim_logic_value $pin]
  }
  dict incr values $value
  if {$value ne "1" && [llength $offenders] < 10} {
    lappend offenders "[get_full_name $instance]/SE = $value"
  }
}

set flop_count 0
dict for {master count} $scan_masters {
  if {$count} {
    puts [format "     %-26s %6d instances" $master $count]
  }
  incr flop_count $count
}
set value_text {}
dict for {value count} $values {
  lappend value_text "$count at $value"
}
if {$flop_count == 0} {
  report scan_enable 0 "no scan flip-flop in $level"
} else {
  set passed [expr {[dict exists $values 1] && [dict get $values 1] == $flop_count}]
  report scan_enable $passed "SE of $flop_count scan flip-flops in [file tail $mode_sdc]: [join $value_text {, }]"
  foreach offender $offenders {
    puts "     $offender"
  }
}

exit [expr {$failures ? 1 : 0}]
