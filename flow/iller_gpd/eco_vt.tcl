# ===========================================================================
# eco_vt.tcl  Last ECO on the routed top: a faster flavour for drivers whose
#             extracted slew is near the limit
# ===========================================================================
#
# The final ECO (eco_final.tcl) repairs slew on its input's extraction and
# then routes the nets that it changed, and the detailed router also moves
# some neighbouring wires. In run top-route-8 two nets that the stage had
# not changed came out over the limit of 320 ps at SS after it: place7914
# (a BUFx2, reg_wdata[1] to four partitions, 334.1 ps) and input585 (a
# BUFx3, scan_in[6] to partition 3, 320.5 ps), both beside partition pins
# where the stage had placed new buffers. This stage reads its input's own
# extraction, finds each driver whose slew lies within slew_margin of the
# limit, and swaps it to the same cell in a faster flavour. The three
# flavours of an ASAP7 cell have the same outline and pins (their LEFs
# differ only in the implant obstructions), so no cell moves and no wire
# changes.

source [file join [file dirname [info script]] .. common setup.tcl]

set ::clock_tree_built 1
open_stage $::env(INPUT)
set block [ord::get_db_block]
set db    [ord::get_db]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

set slew_limit   320.0
set slew_margin  16.0
set faster       {_ASAP7_75t_R _ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_SL}

# The pins within the margin are the violators against a limit lowered by
# it. A load pin counts against its net's driver.
proc near_limit {limit} {
  set_max_transition $limit [current_design]
  tee -variable report -quiet {report_check_types -max_slew -violators}
  set drivers [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)/(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+-[0-9.]+} $line -> inst_name pin_name limit slew]} continue
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} continue
    if {![$iterm isOutputSignal]} {
      set inst [[$iterm getNet] getFirstDriverInst]
      if {$inst eq "NULL"} continue
    }
    if {![dict exists $drivers [$inst getName]] || [dict get $drivers [$inst getName]] < $slew} {
      dict set drivers [$inst getName] $slew
    }
  }
  return $drivers
}

set near [near_limit [expr {$slew_limit - $slew_margin}]]
set swapped 0
dict for {name slew} $near {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set target ""
  foreach {from to} $faster {
    if {[string match *$from $master]} {
      set target [string range $master 0 end-[string length $from]]$to
      break
    }
  }
  if {$target eq "" || [$inst isDoNotTouch]} {
    puts [format "ECO: %s (%s) %.1f ps, no faster flavour or kept, left alone" $name $master $slew]
    continue
  }
  set new [$db findMaster $target]
  if {$new eq "NULL"} {
    error "eco: no master $target for $name"
  }
  $inst swapMaster $new
  incr swapped
  puts [format "ECO: %s %.1f ps, %s to %s" $name $slew $master $target]
}
puts "ECO: $swapped drivers swapped to a faster flavour"

set after [near_limit $slew_limit]
dict for {name slew} $after {
  puts [format "ECO: %s still %.1f ps, over the limit" $name $slew]
}
puts "ECO: [dict size $after] drivers over $slew_limit ps after the swap"

write_stage $::env(RESULT)
