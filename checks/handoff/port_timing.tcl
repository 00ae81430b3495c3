# ===========================================================================
# port_timing.tcl  Port timing of a level, flat or by its model
# ===========================================================================

# Writes one row for each port and figure: the required time at an input
# (latest for setup, earliest for hold) and the arrival at an output
# (latest and earliest), in ps from the clock edge at its source. Port
# delays move both arrival and slack, so these figures do not depend on
# them, and a model can be timed with the delays stripped of their
# reference pins.
set check_dir   [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $check_dir]]
set view        $::env(PORT_VIEW)
set result      $::env(RESULT)

# ===========================================================================
# Flat: the project's flat timing session
# ===========================================================================

if {$view eq "flat"} {
  source [file join $project_dir checks flat_timing flat_session.tcl]
  set design $level

  # The model's check arcs are written without the derates, while its delay
  # arcs take them again where it is used. Both views are therefore timed
  # at nominal delays, so that the comparison measures the model alone.
  set_timing_derate -early 1.0 -cell_delay -net_delay
  set_timing_derate -late  1.0 -cell_delay -net_delay
  if {[llength [get_lib_cells -quiet */fakeram_256x64]]} {
    set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram_256x64]
    set_timing_derate -late  1.0 -cell_delay [get_lib_cells */fakeram_256x64]
  }

  # Constraints of the ports only, for the session of the model. Exceptions
  # on inner objects are left out, and port delays lose their reference
  # pins.
  set written [file join [file dirname $result] [file rootname [file tail $result]].written.sdc]
  write_sdc -no_timestamp $written
  set handle [open $written]
  set text [read $handle]
  close $handle
  regsub -all {\\\n\s*} $text { } text
  set kept {}
  foreach line [split $text "\n"] {
    regsub {\s-reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
    set command [lindex [regexp -inline {^\S+} $line] 0]
    if {$command in {create_clock set_clock_uncertainty set_case_analysis set_input_delay set_output_delay
                     set_driving_cell set_load set_input_transition set_false_path set_max_delay set_min_delay
                     set_multicycle_path set_clock_groups set_timing_derate}
        && ![regexp {get_pins|get_cells|get_nets|get_lib_cells} $line]} {
      lappend kept $line
    }
  }
  set handle [open $::env(MODEL_SDC) w]
  puts $handle [join $kept "\n"]
  close $handle

  # Wrapper that holds the model as its one instance, with the level's
  # ports under their own names
  set buses [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      dict lappend buses $base [list $index $direction]
    } else {
      dict set buses $name {}
      dict set scalar_direction $name $direction
    }
  }
  set declarations {}
  set connections  {}
  dict for {base bits} $buses {
    if {[llength $bits]} {
      set indices [lmap bit $bits {lindex $bit 0}]
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
      set direction [lindex $bits 0 1]
    } else {
      set range ""
      set direction [dict get $scalar_direction $base]
    }
    lappend declarations "  $direction $range$base;"
    lappend connections "    .$base\($base\)"
  }
  set handle [open $::env(MODEL_WRAPPER) w]
  puts $handle "module ${design}_model ([join [dict keys $buses] {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  $design u_model ("
  puts $handle [join $connections ",\n"]
  puts $handle "  );"
  puts $handle "endmodule"
  close $handle
}

# ===========================================================================
# Model: the level's Liberty in a wrapper
# ===========================================================================

if {$view eq "model"} {
  source [file join $project_dir flow common platform.tcl]
  suppress_msg 1212
  set design $::env(PORT_LEVEL)
  set corner $::env(PORT_CORNER)
  set mode   $::env(PORT_MODE)

  foreach library $corner_libs($corner) {
    read_liberty $library
  }
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(MODEL_WRAPPER)
  link_design ${design}_model

  sta::redirect_string_begin
  read_sdc $::env(MODEL_SDC)
  set messages [sta::redirect_string_end]
  if {[regexp {Warning|Error} $messages]} {
    puts -nonewline $messages
    error "the port constraints of the model gave warnings"
  }
  set_propagated_clock [all_clocks]
}

# ===========================================================================
# Figures at each port
# ===========================================================================

sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Latest or earliest arrival over rise and fall, in ps, or "" where no
# clock reaches
proc port_arrival {vertex side} {
  set figure ""
  foreach edge {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL" || abs([$path arrival]) > 1e-6} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$figure eq "" || ($side eq "max" ? $time > $figure : $time < $figure)} {
      set figure $time
    }
  }
  return $figure
}

# Setup slack is required less arrival, and hold slack the reverse. The
# port's slack is the worst of every path through it.
proc port_figure {port kind side} {
  set pin [sta::get_port_pin_error port $port]
  set arrival [port_arrival [lindex [$pin vertices] 0] $side]
  if {$arrival eq ""} {
    return -
  }
  if {$kind eq "required"} {
    set slack [get_property $port slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      return -
    }
    set arrival [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]

    # OpenSTA gives an input that reaches no check a required time of 0,
    # which reads back well within 0.005 ps of 0 after rounding
    if {abs($arrival) < 0.005} {
      return -
    }
  }
  return [format %.1f $arrival]
}

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

# A merged model times its scan ports in shift mode and the rest in func,
# so each mode compares only its own set
set port_set $::env(PORT_SET)

set rows {}
foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
  set scan [string match {scan_[io][nu]*} $port]
  if {$port in $clock_sources || ($port_set eq "scan" && !$scan) || ($port_set eq "functional" && $scan)} {
    continue
  }
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    lappend rows [list $port setup_required [port_figure $object required max]]
    lappend rows [list $port hold_required  [port_figure $object required min]]
  } else {
    lappend rows [list $port late_arrival   [port_figure $object arrival max]]
    lappend rows [list $port early_arrival  [port_figure $object arrival min]]
  }
}

# Ports named in an exception of the port constraints
set excepted {}
if {$view eq "flat"} {
  set handle [open $::env(MODEL_SDC)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s} $line]} {
      foreach {whole names} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
        lappend excepted {*}$names
      }
    }
  }
  close $handle
}

set handle [open $result w]
puts $handle "# level\t$design"
puts $handle "# view\t$view"
foreach port [lsort -unique $excepted] {
  puts $handle "excepted\t$port"
}
foreach row $rows {
  puts $handle [join $row "\t"]
}
close $handle
puts "port timing: [llength $rows] figures of $design ($view)"
