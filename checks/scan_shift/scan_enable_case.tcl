# ===========================================================================
# scan_enable_case.tcl  Scan enable and scan inputs under mode constraints
# ===========================================================================

set check_dir    [file dirname [file normalize [info script]]]
set project_dir  [file dirname [file dirname $check_dir]]
source [file join $project_dir flow common platform.tcl]
suppress_msg 1212

set level        $::env(SCAN_LEVEL)
set mode         $::env(SCAN_MODE)
set partition    iller_lane
set failures     0

# Value that case analysis must give every SE pin
set enable_values {shift 1 func 0}
if {![dict exists $enable_values $mode]} {
  puts "FAIL $level: unknown mode $mode"
  exit 1
}
set enable_value [dict get $enable_values $mode]
set enable_check [expr {$mode eq "shift" ? "scan_enable" : "scan_enable_$mode"}]

proc report {name passed detail} {
  global failures level
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-27s %s" [expr {$passed ? "PASS" : "FAIL"}] $level.$name $detail]
}

set handle [open $::env(SCAN_MASTERS)]
set scan_masters [dict create]
foreach master [split [string trim [read $handle]] "\n"] {
  dict set scan_masters $master 0
}
close $handle
if {![dict size $scan_masters]} {
  report setup 0 "no scan flip-flop masters in $::env(SCAN_MASTERS)"
  exit 1
}

# ===========================================================================
# Netlists and mode constraints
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
    report setup 0 "netlist $netlist is missing"
    exit 1
  }
  read_verilog $netlist
}
link_design $level

# The constraints are read without a clock tree, so that the port delays
# need no timing update
set mode_sdc [file join $project_dir constraints $level.$mode.sdc]
if {[catch {read_sdc $mode_sdc} sdc_error]} {
  report setup 0 "[file tail $mode_sdc] could not be read: $sdc_error"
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
  if {$value ne $enable_value && [llength $offenders] < 10} {
    lappend offenders "[get_full_name $instance]/SE = $value"
  }
}

set flop_count 0
dict for {master count} $scan_masters {
  if {$count} {
    puts [format "     %-27s %6d instances" $master $count]
  }
  incr flop_count $count
}
set value_text {}
dict for {value count} $values {
  lappend value_text "$count at $value"
}
if {$flop_count == 0} {
  report $enable_check 0 "no scan flip-flop in $level"
} else {
  set passed [expr {[dict exists $values $enable_value] && [dict get $values $enable_value] == $flop_count}]
  report $enable_check $passed "SE of $flop_count scan flip-flops in [file tail $mode_sdc]: [join $value_text {, }]"
  foreach offender $offenders {
    puts "     $offender"
  }
}

if {$mode ne "func"} {
  exit [expr {$failures ? 1 : 0}]
}

# ===========================================================================
# Fanout of every scan input
# ===========================================================================

# The walk follows nets and Liberty functions rather than the timing graph,
# because the lane's functional constraints put case analysis on scan_in,
# which stops propagation in that graph.

# Buffers and inverters by Liberty function
set passing_cells [dict create]
proc passing_cell {cell} {
  global passing_cells
  set name [$cell name]
  if {[dict exists $passing_cells $name]} {
    return [dict get $passing_cells $name]
  }
  set inputs  {}
  set outputs {}
  set others  0
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    switch [sta::liberty_port_direction $port] {
      input   { lappend inputs [$port name] }
      output  { lappend outputs $port }
      power   -
      ground  {}
      default { incr others }
    }
  }
  $iterator finish
  set passing {}
  if {[llength $inputs] == 1 && [llength $outputs] == 1 && !$others} {
    set input    [lindex $inputs 0]
    set output   [lindex $outputs 0]
    set function [$output function]
    if {$function eq $input} {
      set passing [list $input [$output name] 0]
    } elseif {$function eq "!$input"} {
      set passing [list $input [$output name] 1]
    }
  }
  dict set passing_cells $name $passing
  return $passing
}

set ports     [get_ports -quiet scan_in*]
set buffers   0
set inverters 0
set endpoints {}
set offenders {}
foreach port $ports {
  set port_name [get_full_name $port]
  set reached   0
  set visited   [dict create]
  set drivers   [list [sta::get_port_pin $port]]
  while {[llength $drivers]} {
    set driver  [lindex $drivers end]
    set drivers [lrange $drivers 0 end-1]

    # Loads across the hierarchy
    set iterator [$driver connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {$pin eq $driver || [$pin is_hierarchical]} continue
      set pin_name [get_full_name $pin]
      if {[$pin is_top_level_port]} {
        lappend offenders "$port_name reaches port $pin_name"
        continue
      }
      set instance [$pin instance]
      set cell     [$instance liberty_cell]
      if {$cell eq "NULL"} {
        lappend offenders "$port_name reaches $pin_name, which has no Liberty cell"
        continue
      }
      set master [$cell name]
      if {[sta::pin_direction $pin] ne "input"} {
        lappend offenders "$port_name reaches $pin_name ($master), which is no input"
        continue
      }
      if {[dict exists $scan_masters $master] && [$pin port_name] eq "SI"} {
        lappend endpoints "$port_name reaches $pin_name"
        incr reached
        continue
      }
      lassign [passing_cell $cell] input output inverts
      if {$input ne [$pin port_name]} {
        lappend offenders "$port_name reaches $pin_name ($master)"
        continue
      }
      if {[dict exists $visited $instance]} continue
      dict set visited $instance 1
      if {$inverts} {
        incr inverters
      } else {
        incr buffers
      }
      set output_pin [$instance find_pin $output]
      if {$output_pin ne "NULL"} {
        lappend drivers $output_pin
      }
    }
    $iterator finish
  }
  if {!$reached} {
    lappend offenders "$port_name reaches no scan input"
  }
}

# Result, with every SI pin reached in the log
foreach endpoint $endpoints {
  puts "   $endpoint"
}
set passed [expr {[llength $ports] && [llength $endpoints] && ![llength $offenders]}]
set others [expr {[llength $offenders] == 1 ? "1 other end" : "[llength $offenders] other ends"}]
report scan_in_func $passed "[llength $ports] scan_in ports through $buffers buffers and $inverters inverters\
  reach [llength $endpoints] SI pins and $others"
foreach offender [lrange $offenders 0 9] {
  puts "     $offender"
}

exit [expr {$failures ? 1 : 0}]
