# ===========================================================================
# eco_vt.tcl  Last ECO on the routed top: a faster flavour for drivers whose
#             extracted slew is near the limit and for cells of paths short
#             of setup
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

# ---------------------------------------------------------------------------
# Setup misses on the routed extraction
# ---------------------------------------------------------------------------

# The final ECO repairs setup on its input's extraction with the nets that
# it changes estimated from the placement, and the route of those nets can
# read worse: in run release-1.2 (part 3) a BUFx24 that its slew repair put
# into u_local_writer.buffer_count_reg[1] -> head_reg[192..202] read +16.15
# ps on that estimate, -17.5 ps on the routed extraction, and after the
# slew swaps above -3.94 ps at SS, which sign-off failed. Each endpoint
# under setup_target at SS has the cells of its worst path tried in the
# next faster flavour one at a time, and the swap that gains it the most
# is kept, until the endpoint reaches the target or no swap gains. Only
# combinational cells and buffers of the data path are tried: no register,
# latch, clock gate, clock net driver, kept cell or block. A swap is
# undone, and its cell not tried again, when the worst functional hold
# through the cell's output at FF falls under hold_floor and below its
# value before the swap. Flat timing and sign-off judge shift-mode hold.
set setup_target  5.0
set hold_floor    10.0
set setup_faster  {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set setup_most    200

proc faster_master {master table} {
  foreach {from to} $table {
    if {[string match *$from $master]} {
      return [[ord::get_db] findMaster [string range $master 0 end-[string length $from]]$to]
    }
  }
  return NULL
}

# Slack in ps of the worst path of one kind, through or to a pin if given.
# find_timing_paths returns one path for each path group, in the groups'
# order, so the paths are sorted by slack.
proc worst_slack {kind corner args} {
  set ends [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# The data path cells of a path that a faster flavour could speed up, as
# {inst output_pin} pairs
proc swap_candidates {path excluded} {
  set candidates {}
  foreach pin [$path pins] {
    if {[get_property $pin direction] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} continue
    if {[regexp {^(ICG|DHL|DLL|SDF|DFF)} [$master getName]]} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    if {[dict exists $excluded [$inst getName]]} continue
    if {[faster_master [$master getName] $::setup_faster] eq "NULL"} continue
    lappend candidates [list $inst $pin]
  }
  return $candidates
}

set setup_swaps 0
set setup_left  {}
set excluded    [dict create]
set stuck       [dict create]
set setup_before [worst_slack max slow]
while {$setup_swaps < $setup_most} {
  # The worst endpoint under the target that has not stuck
  set target_end ""
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_target \
                      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    set end_pin [[$path_end path] pin]
    if {![dict exists $stuck [get_full_name $end_pin]]} {
      set target_end $path_end
      break
    }
  }
  if {$target_end eq ""} break
  set end_pin [[$target_end path] pin]
  set end_name [get_full_name $end_pin]
  set slack [expr {[$target_end slack] * 1e12}]

  # Each candidate tried in turn; the best gain is kept
  set best ""
  set best_slack $slack
  foreach candidate [swap_candidates [$target_end path] $excluded] {
    lassign $candidate inst pin
    set master [$inst getMaster]
    $inst swapMaster [faster_master [$master getName] $setup_faster]
    set trial [worst_slack max slow -to $end_pin]
    $inst swapMaster $master
    if {$trial > $best_slack + 0.05} {
      set best $candidate
      set best_slack $trial
    }
  }
  if {$best eq ""} {
    dict set stuck $end_name 1
    lappend setup_left [format "%s %.2f" $end_name $slack]
    continue
  }

  lassign $best inst pin
  set master [$inst getMaster]
  set hold_before [worst_slack min fast -through $pin]
  $inst swapMaster [faster_master [$master getName] $setup_faster]
  set hold_after [worst_slack min fast -through $pin]
  if {$hold_after < $hold_floor && $hold_after < $hold_before} {
    $inst swapMaster $master
    dict set excluded [$inst getName] 1
    puts [format "ECO: setup swap of %s (%s) undone, hold through it %.2f ps at FF (%.2f before)" \
      [$inst getName] [$master getName] $hold_after $hold_before]
    continue
  }
  incr setup_swaps
  puts [format "ECO: setup at %s %.2f -> %.2f ps at SS: %s %s to %s, hold through it %.2f ps at FF" \
    $end_name $slack $best_slack [$inst getName] [$master getName] [[$inst getMaster] getName] $hold_after]
}
if {$setup_swaps >= $setup_most} {
  error "eco: setup swaps stopped at $setup_most with endpoints under $setup_target ps"
}
foreach line $setup_left {
  puts "ECO: setup endpoint left under the target: $line ps"
}
puts [format "ECO: %d setup swaps; worst setup at SS %.2f ps before, %.2f ps after; worst hold at FF %.2f ps" \
  $setup_swaps $setup_before [worst_slack max slow] [worst_slack min fast]]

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
