# ===========================================================================
# timing_view.tcl  Liberty view and SPEF of one corner
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set corner   $::env(CORNER)
set suffix   [dict get {slow ss fast ff typical tt} $corner]
set final    [file join $build_dir 6_final]
set view_dir [file join $build_dir views]
file mkdir $view_dir

open_corner $final.odb $final.spef $corner 1

set view [file join $view_dir ${design}_$suffix]
write_timing_model -library_name ${design}_$suffix -cell_name $design $view.lib.tmp

# ---------------------------------------------------------------------------
# Electrical limits at the pins
# ---------------------------------------------------------------------------
# write_timing_model gives the pins no limit, so the level above would
# neither repair nor check the transition that reaches an input or the load
# on an output (run top-route-9: up to 534 ps at loaded partition inputs,
# which the top's sign-off did not see). Each input with a load inside the
# block takes at most input_slew_budget; each output may carry its port
# driver's capacitance limit less the block's own wire and pins, read with
# no external load. An input without a load (a bit that the block leaves
# unread) gets no limit.
set input_slew_budget 250.0
set block [ord::get_db_block]

# The block's own load on each output, with no external load, and the
# driver that carries it
set_load 0 [all_outputs]
set port_nets [dict create]
set internal_load [dict create]
set net_drivers [dict create]
foreach port [get_ports -filter "direction==output"] {
  set name  [get_full_name $port]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "timing view: output $name has no net"
  }
  set db_net [$bterm getNet]
  set driver ""
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$driver eq ""} {
    error "timing view: output $name has no driver inside the block"
  }
  dict set port_nets $name [$db_net getName]
  dict set net_drivers [$db_net getName] $driver
  set net [get_nets [$db_net getName]]
  dict set internal_load [$db_net getName] [expr {[sta::Net_capacitance $net [sta::cmd_scene] max] * 1e15}]
}

# Each driver's capacitance limit, read as a violation under a load that
# no driver carries
set_load 1000.0 [all_outputs]
tee -variable report -quiet {report_check_types -max_capacitance -violators}
set driver_limits [dict create]
foreach line [split $report "\n"] {
  if {[regexp {^\s*(\S+/\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+-[0-9.]+} $line -> pin limit load]} {
    dict set driver_limits $pin $limit
  }
}
set_load 0 [all_outputs]

set output_cap_budget [dict create]
dict for {name net_name} $port_nets {
  set driver [dict get $net_drivers $net_name]
  set master [[[$block findInst [lindex [split $driver /] 0]] getMaster] getName]
  if {[string match TIE* $master]} {
    # A constant output: its load changes no transition
    continue
  }
  if {![dict exists $driver_limits $driver]} {
    error "timing view: no capacitance limit read for $driver, the driver of output $name"
  }
  set sharing [llength [lsearch -all -exact [dict values $port_nets] $net_name]]
  set budget [expr {([dict get $driver_limits $driver] - [dict get $internal_load $net_name]) / $sharing}]
  if {$budget <= 0.0} {
    error "timing view: output $name leaves no load for the level above"
  }
  dict set output_cap_budget $name $budget
}

set handle [open $view.lib.tmp]
set lines [split [read $handle] "\n"]
close $handle
set edited {}
set pin ""
set direction ""
set inputs_limited 0
set outputs_limited 0
foreach line $lines {
  lappend edited $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set direction ""
    continue
  }
  regexp {^\s*direction\s*:\s*(\w+);} $line -> direction
  if {$pin eq "" || ![regexp {^(\s*)capacitance\s*:\s*([-0-9.]+);} $line -> indent capacitance]} continue
  if {$direction eq "input" && $capacitance > 0.0 && $pin ni {VDD VSS}} {
    lappend edited [format "%smax_transition : %.1f;" $indent $input_slew_budget]
    incr inputs_limited
  } elseif {$direction eq "output" && [dict exists $port_nets $pin]} {
    if {![dict exists $output_cap_budget $pin]} {
      set pin ""
      continue
    }
    lappend edited [format "%smax_capacitance : %.2f;" $indent [dict get $output_cap_budget $pin]]
    incr outputs_limited
  }
  set pin ""
}
if {$outputs_limited != [dict size $output_cap_budget]} {
  error "timing view: $outputs_limited of [dict size $output_cap_budget] outputs limited"
}
set handle [open $view.lib.tmp w]
puts -nonewline $handle [join $edited "\n"]
close $handle
puts "timing view: max_transition $input_slew_budget ps on $inputs_limited inputs, max_capacitance on $outputs_limited outputs"
file rename -force $view.lib.tmp $view.lib

# The kit has one set of extraction rules, so each corner's parasitics are
# those of the final extraction
file copy -force $final.spef $view.spef
