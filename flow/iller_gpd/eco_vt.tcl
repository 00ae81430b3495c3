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

# ---------------------------------------------------------------------------
# Late core registers
# ---------------------------------------------------------------------------

# Sign-off holds every register on a port path within 5 % of the period
# (44.4 ps) of the mean clock arrival at SS. In run top-route-11 the six
# leaves of clkbuf_6_45_0 stood 31 um east of it, by the replay registers
# of sequence slot 0, and 21 of those port registers came 47.5 ps after
# the mean. Each flip-flop of core_clk more than clock_reach after the mean
# has its leaf buffer swapped to the faster flavour; where one is still
# late, the leaf's parent is swapped too. A swap moves no cell and no wire.
# Latches are left out: the lockup latches of the top's chains take the
# core clock late on purpose.
set clock_reach  30.0
set clock_faster {_ASAP7_75t_L _ASAP7_75t_SL _ASAP7_75t_R _ASAP7_75t_L}

proc late_flops {reach} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set mean [dict get $means slow]
  set late [dict create]
  dict for {pin corners} $pins {
    if {![dict exists $corners slow]} continue
    set excess [expr {([dict get $corners slow] - $mean) * 1e12}]
    if {$excess <= $reach} continue
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^S?DFF|^SDF} $master]} continue
    dict set late [sta::sta_to_db_pin $pin] $excess
  }
  return [list [expr {$mean * 1e12}] $late]
}

proc swap_faster {inst table} {
  set master [[$inst getMaster] getName]
  foreach {from to} $table {
    if {[string match *$from $master]} {
      set new [[ord::get_db] findMaster [string range $master 0 end-[string length $from]]$to]
      if {$new eq "NULL"} {
        error "eco: no faster master for [$inst getName] ($master)"
      }
      $inst swapMaster $new
      puts "ECO: clock buffer [$inst getName] $master to [$new getName]"
      return 1
    }
  }
  return 0
}

set clock_swaps 0
foreach level {leaf parent} {
  lassign [late_flops $clock_reach] mean late
  puts [format "ECO: %d core flip-flops more than %.1f ps after the mean of %.1f ps at SS" [dict size $late] $clock_reach $mean]
  set buffers [dict create]
  foreach iterm [dict keys $late] {
    set buffer [[$iterm getNet] getFirstDriverInst]
    if {$buffer ne "NULL" && $level eq "parent"} {
      set buffer [[[$buffer findITerm A] getNet] getFirstDriverInst]
    }
    if {$buffer eq "NULL" || ![regexp {^BUF} [[$buffer getMaster] getName]]} continue
    dict set buffers [$buffer getName] $buffer
  }
  dict for {name buffer} $buffers {
    incr clock_swaps [swap_faster $buffer $clock_faster]
  }
}
lassign [late_flops 0.0] mean late
set worst 0.0
dict for {iterm excess} $late {
  set worst [expr {max($worst, $excess)}]
}
puts [format "ECO: %d clock buffers swapped; latest core flip-flop %.1f ps after the mean at SS" $clock_swaps $worst]

# ---------------------------------------------------------------------------
# APB clock branch to the partitions
# ---------------------------------------------------------------------------

# The APB tree gives the partitions' apb_clk pins a branch of their own,
# which reaches them well after the top's own APB registers. In run
# top-route-14 flat timing read hold at FF 2.9 ps short from
# u_apb.reg_sel_reg[0] (clocked at 159 ps) to lane 0's request register
# (286 ps), a skew that no hold buffer of the top's flow saw through the
# partition's timing view. Every buffer that drives the partitions' pins
# alone, up to where the branch leaves the registers' tree, goes to the
# faster flavour. The APB period leaves ample setup margin on both sides.
# A buffer joins once every load of its output is a partition pin or a
# buffer that has joined, so the walks repeat until the branch stops growing.
set apb_branch [dict create]
set apb_size   -1
while {[dict size $apb_branch] != $apb_size} {
  set apb_size [dict size $apb_branch]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "fakeram_256x64"} continue
    set buffer [[[$inst findITerm apb_clk] getNet] getFirstDriverInst]
    while {$buffer ne "NULL" && [regexp {^BUF} [[$buffer getMaster] getName]]} {
      set own 1
      foreach load [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set load_inst [$load getInst]
        if {[[$load_inst getMaster] isBlock] && [[$load getMTerm] getName] eq "apb_clk"} continue
        if {[dict exists $apb_branch [$load_inst getName]]} continue
        set own 0
      }
      if {!$own} break
      dict set apb_branch [$buffer getName] $buffer
      set buffer [[[$buffer findITerm A] getNet] getFirstDriverInst]
    }
  }
}
set apb_swaps 0
dict for {name buffer} $apb_branch {
  incr apb_swaps [swap_faster $buffer $clock_faster]
}
puts "ECO: $apb_swaps of [dict size $apb_branch] buffers of the APB branch to the partitions swapped"

# ---------------------------------------------------------------------------
# Drivers near the slew limit
# ---------------------------------------------------------------------------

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

# The functional setup slack at SS of each output port after the swaps,
# for the shift session (eco_scan_hold.tcl), which slows a port's own
# buffers only as far as this slack allows. A port timed by more than one
# clock has a line for each.
set outputs [all_outputs]
tee -variable output_report -quiet [list report_checks -path_delay max -to $outputs -corner slow \
  -group_path_count [expr {[llength $outputs] + 10}] -format end -digits 3]
set output_setup_file [file join $report_dir 5_4_eco_output_setup.txt]
set handle [open $output_setup_file w]
set output_count 0
foreach line [split $output_report "\n"] {
  if {[regexp {^\s*(\S+) \(output\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)} $line -> port slack]} {
    puts $handle "$port $slack"
    incr output_count
  }
}
close $handle
if {!$output_count} {
  error "eco: no output port in the functional setup report"
}
puts "ECO: functional setup slack at SS of $output_count output port paths, see [file tail $output_setup_file]"

write_stage $::env(RESULT)
