# ===========================================================================
# eco_scan_hold.tcl  Last ECO, second session: a slower flavour for the
#                    buffers of output ports short of hold in shift mode
# ===========================================================================
#
# A partition's chain 0 ends at its scan_out[0] pin, clocked in shift mode
# from its lane_rclk pin, and the top carries it through a chain of
# buffers to its scan_out port, whose hold window the shift constraints
# refer to the mean scan_clk arrival at the top's registers. In run
# top-route-12 sign-off read output hold in shift mode at FF 1.5 ps short
# at scan_out[2] (from u_lane1/scan_out[0], 14 buffers, all SLVT), while
# the flow's own extraction of the same database read +4.3 ps: the two
# extractions chose different registers for the mean arrival, 5.8 ps
# apart. This session reads the shift constraints on the database that
# the first session (eco_vt.tcl) wrote, with the same extraction, and for
# each output port whose hold slack at the fast corner lies under
# hold_target swaps the buffers of its own path, one at a time from the
# source, to the slowest flavour until the slack reaches the target. Only
# buffers that drive that path alone are swapped (one load each), so no
# other path changes; the flavours share outline and pins, so no cell
# moves and no wire changes. A trial on top-route-12's final database read
# 2.7 ps more delay at FF for each BUFx2 taken from SLVT to RVT.
#
# The same buffers carry the port's functional path, which the functional
# constraints time at SS against the partition's lane clock: in run
# release-1.2 this session took scan_out[0] from -20.3 to +14.4 ps of
# shift hold at FF with 12 swaps, and its functional setup at SS from
# +125.8 to -18.9 ps (a BUFx2 from SLVT to RVT adds about 12.9 ps at SS for
# 3.8 ps at FF). The first session (eco_vt.tcl) now writes each output
# port's functional setup slack at SS, and this session spends no more of
# it than leaves setup_floor. Each step tries every slower flavour of every
# buffer of the port's own path, keeps the swap that gains the most hold at
# FF for each picosecond of delay at SS, and stops at the hold target or
# when no swap fits the setup left. The data path and its derates are the
# same in both modes, so the delay that a swap adds at SS in this session
# is what it takes from the functional setup slack.

source [file join [file dirname [info script]] .. common setup.tcl]

set ::clock_tree_built 1
open_stage $::env(INPUT) [dict get $mode_sdcs shift]
set block [ord::get_db_block]
set db    [ord::get_db]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

set hold_target 14.0
# The final ECO's setup margin (eco_final.tcl)
set setup_floor 5.0
# The slower flavours of each flavour
set slower      {_ASAP7_75t_SL {_ASAP7_75t_L _ASAP7_75t_R} _ASAP7_75t_L {_ASAP7_75t_R}}

# Functional setup slack at SS of each output port, the least where a port
# has more than one line
set output_setup [dict create]
set output_setup_file [file join $report_dir 5_4_eco_output_setup.txt]
if {![file exists $output_setup_file]} {
  error "eco: no functional setup slacks in $output_setup_file"
}
set handle [open $output_setup_file]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] != 2} continue
  lassign $line port slack
  if {![dict exists $output_setup $port] || $slack < [dict get $output_setup $port]} {
    dict set output_setup $port $slack
  }
}
close $handle

# Hold slack (ps) at the fast corner of each output port in the list, read
# off an end report. A port that the report leaves out stops the stage.
proc output_hold {ports} {
  set command [list report_checks -path_delay min -to $ports -corner fast \
    -group_path_count [expr {[llength $ports] + 10}] -format end -digits 3]
  tee -variable text -quiet $command
  set slacks [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+) \(output\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)} $line -> port slack]} {
      dict set slacks $port $slack
    }
  }
  foreach port $ports {
    set name [get_full_name $port]
    if {![dict exists $slacks $name]} {
      error "eco: no hold slack at $name in shift mode"
    }
  }
  return $slacks
}

# The buffers that drive the path into one output port alone, from the
# source to the port: each drives one load, the next buffer or the port.
proc own_buffers {port_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  set chain {}
  while {$net ne "NULL"} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads != 1} break
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

proc slower_masters {master table} {
  foreach {from targets} $table {
    if {[string match *$from $master]} {
      set stem [string range $master 0 end-[string length $from]]
      set masters {}
      foreach to $targets {
        lappend masters $stem$to
      }
      return $masters
    }
  }
  return {}
}

# Latest arrival (ps) at the slow corner at one output port, read off an end
# report
proc output_arrival {port} {
  tee -variable text -quiet [list report_checks -path_delay max -to $port -corner slow -format end -digits 3]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+) \(output\)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \((MET|VIOLATED)\)} $line -> name arrival]} {
      return $arrival
    }
  }
  error "eco: no arrival at [get_full_name $port] in shift mode"
}

# Pins over their slew limit: each line of the report that gives a pin, its
# limit, its slew and a negative slack
proc slew_violators {} {
  tee -variable report -quiet {report_check_types -max_slew -violators}
  return [llength [regexp -all -inline -line {^\s*\S+\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+} $report]]
}
set slew_before [slew_violators]

set outputs [all_outputs]
set slacks [output_hold $outputs]
set short 0
set swaps 0
dict for {name slack} $slacks {
  if {$slack >= $hold_target} continue
  incr short
  if {![dict exists $output_setup $name]} {
    error "eco: no functional setup slack at $name"
  }
  set port [get_ports $name]
  set before $slack
  set setup [dict get $output_setup $name]
  set arrival [output_arrival $port]
  set count 0
  while {$slack < $hold_target} {
    set best {}
    set best_ratio 0.0
    foreach inst [own_buffers $name] {
      if {[$inst isDoNotTouch]} continue
      set master [$inst getMaster]
      foreach target [slower_masters [$master getName] $slower] {
        set new [$db findMaster $target]
        if {$new eq "NULL"} {
          error "eco: no master $target for [$inst getName]"
        }
        $inst swapMaster $new
        set trial_slack [dict get [output_hold $port] $name]
        set trial_arrival [output_arrival $port]
        $inst swapMaster $master
        set gain [expr {$trial_slack - $slack}]
        set cost [expr {$trial_arrival - $arrival}]
        if {$gain <= 0.0 || $setup - $cost < $setup_floor} continue
        set ratio [expr {$gain / max($cost, 0.1)}]
        if {$ratio > $best_ratio} {
          set best_ratio $ratio
          set best [list $inst $new $trial_slack $trial_arrival $cost]
        }
      }
    }
    if {$best eq {}} break
    lassign $best inst new slack arrival cost
    $inst swapMaster $new
    set setup [expr {$setup - $cost}]
    incr count
    incr swaps
  }
  set slack [dict get [output_hold $port] $name]
  puts [format "ECO: %s hold %.1f ps at FF in shift mode, buffers to a slower flavour: %d, now %.1f ps; functional setup at SS %.1f ps, now %.1f ps" \
    $name $before $count $slack [dict get $output_setup $name] $setup]
  if {$slack < $hold_target} {
    puts [format "ECO: %s stays %.1f ps under the target of %.1f ps, no slower buffer fits %.1f ps of functional setup" \
      $name [expr {$hold_target - $slack}] $hold_target $setup_floor]
  }
}
puts "ECO: $short output ports under $hold_target ps of hold at FF in shift mode, $swaps buffers swapped"

# A slower buffer has a slower edge: the slew check must not lose ground
set slew_after [slew_violators]
puts "ECO: slew violators in shift mode $slew_before before the swaps, $slew_after after"
if {$slew_after > $slew_before} {
  error "eco: the slower flavours added slew violators"
}
report_checks -path_delay max -to $outputs -corner slow -group_path_count 5 -format end

write_stage $::env(RESULT)
