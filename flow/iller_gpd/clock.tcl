# ===========================================================================
# clock.tcl  Core and APB clock trees of the top
# ===========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc driver_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock: [$inst getName] has no output"
}

proc driver_output_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock: net [$net getName] has no driver"
}

proc register_clock_pins {} {
  global block
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Whether a net hangs below the root net through buffers and inverters
# only. Each net's answer is kept, since the nets near the leaves share
# their way up.
proc below_root {net root} {
  global below_root_cache
  set key "[$net getName] [$root getName]"
  if {[info exists below_root_cache($key)]} {
    return $below_root_cache($key)
  }
  set result 0
  if {$net eq $root} {
    set result 1
  } else {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set result [below_root [$iterm getNet] $root]
        }
      }
    }
  }
  set below_root_cache($key) $result
  return $result
}

# A clock buffer of the given master at a place (um), driven from one net
# and driving a new one
proc clock_buffer {name master_name input_net x y} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  set net  [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu) - [[$inst getMaster] getWidth] / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# ===========================================================================
# Clock roots
# ===========================================================================

# Synthesis left each scan mux as a small RVT gate, which would set a slow
# edge for its whole tree. It takes the larger LVT size of the same function.
foreach port {core_clk apb_clk} {
  set iterm  [lindex [[[$block findBTerm $port] getNet] getITerms] 0]
  set inst   [$iterm getInst]
  set name   [regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] x2_ASAP7_75t_L]
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "clock: no cell $name for [$inst getName]"
  }
  $inst swapMaster $master
  set root_inst($port) $inst
  set root_net($port)  [[driver_output $inst] getNet]
  puts "Clock root: [$inst getName] ($name) at the $port pin"
}

# ===========================================================================
# SRAM clocks off the tree
# ===========================================================================

# The tree builder would put the SRAMs on one macro tree with the
# partitions, where they are clocked well ahead of the registers that they
# exchange data with. They are taken off now and get a tree of their own
# below.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm
  $iterm disconnect
}

# ===========================================================================
# Partition pins off the tree
# ===========================================================================

# The partitions' core_clk pins leave the mux's net, which keeps the
# registers. Their trunk is built once the register tree stands, so that
# the tree builder puts no root buffer of its own ahead of it.
set lane_pins {}
foreach iterm [$root_net(core_clk) getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "core_clk" && [[$inst getMaster] getName] ne "fakeram_256x64"} {
    set box [$iterm getBBox]
    lappend lane_pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}] $iterm]
  }
}
set lane_pins [lsort -real -index 0 $lane_pins]
if {[llength $lane_pins] != 8} {
  error "clock: found [llength $lane_pins] partition core_clk pins, expected 8"
}
foreach entry $lane_pins {
  [lindex $entry 2] disconnect
}

# ===========================================================================
# Register trees
# ===========================================================================

# Clock wires are estimated on M5, which is much nearer the routed clock
# nets than the platform's average.
set_wire_rc -clock -layer M5

# The core registers hang on the mux net alone. The APB tree takes its
# partition pins and registers together, since its period leaves ample
# margin for their skew.
clock_tree_synthesis \
  -clk_nets [list [$root_net(core_clk) getName] [$root_net(apb_clk) getName]] \
  -root_buf [lindex $clock_buffers end] \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -dont_use_dummy_load

# ===========================================================================
# Core clock trunk to the partitions
# ===========================================================================

# The partitions' core_clk pins lie on one line at one pitch, so a binary
# tree along that line gives every pin the same wire and the same buffers.
# The trunk climbs from the mux to the middle of the band, and a repeater
# halves each of the two widest spans, so that no trunk net is longer than
# two partition pitches and the long-wire repair adds nothing to it. The
# upper stages take the largest buffers, because their wires dominate.
set pin_y    [lindex $lane_pins 0 1]
set pitch    [expr {([lindex $lane_pins 7 0] - [lindex $lane_pins 0 0]) / 7.0}]
set middle_x [expr {([lindex $lane_pins 3 0] + [lindex $lane_pins 4 0]) / 2.0}]
set tap_y    [expr {$pin_y - 3.0}]
set root_box [$root_inst(core_clk) getBBox]
set root_x   [expr {([$root_box xMin] + [$root_box xMax]) / 2.0 / $dbu}]
set root_y   [expr {[$root_box yMax] / double($dbu)}]

set trunk_large  BUFx24_ASAP7_75t_L
set trunk_medium BUFx16f_ASAP7_75t_L
set trunk_small  [lindex $clock_buffers end]

set trunk_low  [clock_buffer core_trunk_0 $trunk_large $root_net(core_clk) $root_x [expr {$root_y + ($tap_y - $root_y) / 4.0}]]
set trunk_high [clock_buffer core_trunk_1 $trunk_large [[driver_output $trunk_low] getNet] $middle_x $tap_y]

# Repeaters one pitch either side of the middle, then the centres of the
# groups of four and of the pairs
set level_nets {}
foreach side {0 1} sign {-1 1} {
  set repeater [clock_buffer core_repeater_$side $trunk_medium [[driver_output $trunk_high] getNet] \
    [expr {$middle_x + $sign * $pitch}] $tap_y]
  lappend level_nets [[driver_output $repeater] getNet]
}
foreach {level size buffer} [list a 4 $trunk_medium b 2 $trunk_small] {
  set next_nets {}
  for {set group 0} {$group < 8 / $size} {incr group} {
    set first [lindex $lane_pins [expr {$group * $size}] 0]
    set last  [lindex $lane_pins [expr {($group + 1) * $size - 1}] 0]
    set parent [lindex $level_nets [expr {$level eq "a" ? $group : $group / 2}]]
    set branch [clock_buffer core_branch_${level}_$group $buffer $parent [expr {($first + $last) / 2.0}] $tap_y]
    lappend next_nets [[driver_output $branch] getNet]
  }
  set level_nets $next_nets
}
set index 0
foreach entry $lane_pins {
  [lindex $entry 2] connect [lindex $level_nets [expr {$index / 2}]]
  incr index
}

# ===========================================================================
# Leaves far from their branch
# ===========================================================================

# Sink clustering can hang a leaf on a branch tens of microns away, and the
# wire then makes the leaf's registers late. In the first routed top, the
# 26 port registers of the replay port sat on one leaf 67 um from its
# branch, 88 ps behind the other registers. Such a leaf moves to the
# nearest branch buffer of the same depth, with the same buffers above it.
proc centre_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc tree_depth {net root} {
  set depth 0
  while {$net ne $root && $depth < 40} {
    set net [[[driver_output_of_net $net] getInst] findITerm A]
    if {$net eq "NULL"} {
      return -1
    }
    set net [$net getNet]
    incr depth
  }
  return $depth
}

set leaf_reach 40.0
set leaves {}
set branches {}
foreach pin [register_clock_pins] {
  set net [$pin getNet]
  if {[info exists leaf_seen([$net getName])]} continue
  set leaf_seen([$net getName]) 1
  if {$net eq $root_net(core_clk) || ![below_root $net $root_net(core_clk)]} continue
  set leaf [[driver_output_of_net $net] getInst]
  set branch [[$leaf findITerm A] getNet]
  if {$branch eq $root_net(core_clk)} continue
  set depth [tree_depth $branch $root_net(core_clk)]
  lappend leaves [list $leaf $branch $depth]
  dict set branches [$branch getName] [list $branch $depth [centre_of [[driver_output_of_net $branch] getInst]]]
}

set moved_leaves 0
foreach entry $leaves {
  lassign $entry leaf branch depth
  lassign [centre_of $leaf] leaf_x leaf_y
  lassign [dict get $branches [$branch getName]] - - branch_place
  set reach [expr {abs([lindex $branch_place 0] - $leaf_x) + abs([lindex $branch_place 1] - $leaf_y)}]
  if {$reach <= $leaf_reach} continue
  set nearest $branch
  set nearest_reach $reach
  dict for {name candidate} $branches {
    lassign $candidate other other_depth other_place
    if {$other_depth != $depth} continue
    set distance [expr {abs([lindex $other_place 0] - $leaf_x) + abs([lindex $other_place 1] - $leaf_y)}]
    if {$distance < $nearest_reach - 10.0} {
      set nearest $other
      set nearest_reach $distance
    }
  }
  if {$nearest eq $branch} continue
  set input [$leaf findITerm A]
  $input disconnect
  $input connect $nearest
  incr moved_leaves
  puts [format "Clock: leaf %s moves from %s (%.1f um) to %s (%.1f um)" \
    [$leaf getName] [$branch getName] $reach [$nearest getName] $nearest_reach]
}
puts "Clock: $moved_leaves leaves moved nearer their branch"
array unset below_root_cache

# ===========================================================================
# SRAM clock tree
# ===========================================================================

# The SRAM clock pins lie on one row, four banks of four from west to east,
# and get a tree of their own from the mux: a root at the middle of the
# row, repeaters halfway out, a buffer at the middle of each half, one at
# each bank and one beside each SRAM. Every SRAM then sees the same wire
# and buffers. Hung on the register tree instead, their wires had
# made the registers on the shared nets up to 36 ps late, the replay
# port's registers among them. The row lies above the SRAMs' top edge.
set sram_pins {}
foreach iterm $sram_clocks {
  set box [$iterm getBBox]
  lappend sram_pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu)}] $iterm]
}
set sram_pins [lsort -real -index 0 $sram_pins]
if {[llength $sram_pins] != 16} {
  error "clock: found [llength $sram_pins] SRAM clock pins, expected 16"
}
set sram_y 0.0
foreach entry $sram_pins {
  set sram_y [expr {max($sram_y, [[[[lindex $entry 2] getInst] getBBox] yMax] / double($dbu) + 2.0)}]
}
set bank_x {}
for {set bank 0} {$bank < 4} {incr bank} {
  set sum 0.0
  foreach entry [lrange $sram_pins [expr {$bank * 4}] [expr {$bank * 4 + 3}]] {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  lappend bank_x [expr {$sum / 4.0}]
}
set half_x [list [expr {([lindex $bank_x 0] + [lindex $bank_x 1]) / 2.0}] \
                 [expr {([lindex $bank_x 2] + [lindex $bank_x 3]) / 2.0}]]
set row_x  [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2.0}]

set sram_buffer [lindex $clock_buffers end]
set sram_root [clock_buffer sram_clock_root $sram_buffer $root_net(core_clk) $row_x $sram_y]
set half_nets {}
foreach side {0 1} {
  set middle [expr {($row_x + [lindex $half_x $side]) / 2.0}]
  set repeater [clock_buffer sram_clock_repeater_$side $sram_buffer [[driver_output $sram_root] getNet] $middle $sram_y]
  set half [clock_buffer sram_clock_half_$side $sram_buffer [[driver_output $repeater] getNet] [lindex $half_x $side] $sram_y]
  lappend half_nets [[driver_output $half] getNet]
}

# Each SRAM clock pin takes 25 fF, so every SRAM has a buffer of its own
# beside its pin, and the bank's buffer drives only those four.
set sram_bank_nets {}
set index 0
for {set bank 0} {$bank < 4} {incr bank} {
  set driver [clock_buffer sram_clock_bank_$bank $sram_buffer [lindex $half_nets [expr {$bank / 2}]] [lindex $bank_x $bank] $sram_y]
  foreach entry [lrange $sram_pins [expr {$bank * 4}] [expr {$bank * 4 + 3}]] {
    lassign $entry pin_x pin_y pin
    set local [clock_buffer sram_clock_$index [lindex $clock_buffers 1] [[driver_output $driver] getNet] $pin_x [expr {$pin_y - 1.0}]]
    $pin connect [[driver_output $local] getNet]
    lappend sram_bank_nets [[[driver_output $local] getNet] getName]
    incr index
  }
}

repair_clock_nets

# ===========================================================================
# Partitions against the top's registers
# ===========================================================================

# The partitions' flip-flops see core_clk at their pin plus their own
# insertion, which their slow Liberty view gives. The middle of that range
# is brought to the middle of the top registers' arrivals by buffers on
# the trunk or ahead of the register tree, one at a time, at the slow
# corner.
set lane_library ""
foreach library $extra_libs(slow) {
  if {[string match *iller_lane* [file tail $library]]} {
    set lane_library $library
  }
}
set handle [open $lane_library]
set text [read $handle]
close $handle
set start [string first {pin("core_clk")} $text]
set pin_text [string range $text $start [string first {pin(} $text [expr {$start + 10}]]]
set insertion {}
foreach kind {min max} {
  if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\u007b\\s*values\\(\"(\[0-9.\]+)\"\\)" $pin_text -> value]} {
    error "clock: no ${kind}_clock_tree_path for core_clk in [file tail $lane_library]"
  }
  lappend insertion $value
}
set lane_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]
puts [format "Clock: partition core_clk insertion %.1f to %.1f ps at the slow corner" {*}$insertion]

set_propagated_clock [all_clocks]

proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "clock: no arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Middle of the top registers' range less the middle of the partitions'
proc partition_lead {} {
  global lane_insertion
  estimate_parasitics -placement

  # The timer fills in every arrival only once a report asks for them
  tee -variable ::worst_slack -quiet {report_worst_slack -max}
  set registers {}
  foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni {fakeram_256x64 iller_lane}} {
      lappend registers [late_arrival $pin]
    }
  }
  set ::register_middle [expr {([tcl::mathfunc::min {*}$registers] + [tcl::mathfunc::max {*}$registers]) / 2.0}]
  set partitions {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == iller_lane" *] -filter "name == core_clk"] {
    lappend partitions [expr {[late_arrival $pin] + $lane_insertion}]
  }
  set register_middle  [expr {([tcl::mathfunc::min {*}$registers] + [tcl::mathfunc::max {*}$registers]) / 2.0}]
  set partition_middle [expr {([tcl::mathfunc::min {*}$partitions] + [tcl::mathfunc::max {*}$partitions]) / 2.0}]
  puts [format "Clock: top registers %.1f to %.1f ps, partitions %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
    [tcl::mathfunc::min {*}$partitions] [tcl::mathfunc::max {*}$partitions]]
  return [expr {$register_middle - $partition_middle}]
}

# ===========================================================================
# Late leaves
# ===========================================================================

# A leaf whose registers still arrive well after the middle of the top
# registers, such as the replay port's registers at the south edge whose
# branch buffer stands 67 um away, takes its clock one buffer further up
# its branch, a round at a time.
set leaf_late 25.0
for {set round 0} {$round < 3} {incr round} {
  partition_lead
  set moved 0
  foreach entry $leaves {
    set leaf [lindex $entry 0]
    set leaf_net [[driver_output $leaf] getNet]
    set arrival 0.0
    foreach pin [get_pins -of_objects [get_nets [$leaf_net getName]] -filter "direction == input"] {
      set arrival [expr {max($arrival, [late_arrival $pin])}]
    }
    if {$arrival <= $::register_middle + $leaf_late} continue
    set input  [$leaf findITerm A]
    set parent [[driver_output_of_net [$input getNet]] getInst]
    if {![regexp {^(BUF|HB)} [[$parent getMaster] getName]]} continue
    set upper [[$parent findITerm A] getNet]
    if {$upper eq $root_net(core_clk)} continue
    $input disconnect
    $input connect $upper
    incr moved
    puts [format "Clock: leaf %s at %.1f ps moves up to %s" [$leaf getName] $arrival [$upper getName]]
  }
  puts [format "Clock: late leaf round %d, middle %.1f ps, %d leaves moved up" $round $::register_middle $moved]
  if {!$moved} break
}

# The register tree's root is the load of the mux that the trunk does not
# hang below
set trunk_input [[$trunk_low findITerm A] getNet]
set register_roots {}
foreach iterm [$root_net(core_clk) getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || $inst eq $trunk_low || $inst eq $sram_root} continue
  if {![below_root $trunk_input [[driver_output $inst] getNet]]} {
    lappend register_roots $inst
  }
}
if {[llength $register_roots] != 1} {
  error "clock: the core mux drives [llength $register_roots] register trees, expected one"
}
set register_root [lindex $register_roots 0]
set lead [partition_lead]
set step 20.0
for {set added 0} {abs($lead) > $step / 2.0 && $added < 12} {incr added} {
  if {$lead > 0} {
    set later $trunk_high
  } else {
    set later $register_root
  }
  set input [$later findITerm A]
  set box [$later getBBox]
  set delay [clock_buffer core_balance_$added [lindex $clock_buffers 0] [$input getNet] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  $input disconnect
  $input connect [[driver_output $delay] getNet]
  set previous $lead
  set lead [partition_lead]
  set step [expr {max(5.0, abs($previous - $lead))}]
  puts [format "Clock: buffer core_balance_%d ahead of %s, partitions lead by %.1f ps" $added [$later getName] $lead]
}

# ===========================================================================
# SRAMs against the top's registers
# ===========================================================================

# An SRAM is clocked a little ahead of the registers, which gives its
# inputs' 50 ps of hold a start and its read data more time. Buffers ahead
# of the SRAM tree's root bring the middle of the SRAMs' arrivals to that
# lead over the middle of the registers, one at a time, at the slow corner.
proc sram_behind {} {
  global sram_bank_nets sram_lead
  partition_lead
  set arrivals {}
  foreach name $sram_bank_nets {
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      lappend arrivals [late_arrival $pin]
    }
  }
  set middle [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
  puts [format "Clock: SRAMs %.1f to %.1f ps, registers' middle %.1f ps" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $::register_middle]
  return [expr {$middle - ($::register_middle - $sram_lead)}]
}

set sram_lead 20.0
set behind [sram_behind]
set step 20.0
for {set added 0} {$behind < -$step / 2.0 && $added < 12} {incr added} {
  set input [$sram_root findITerm A]
  set box [$sram_root getBBox]
  set delay [clock_buffer sram_balance_$added [lindex $clock_buffers 0] [$input getNet] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  $input disconnect
  $input connect [[driver_output $delay] getNet]
  set previous $behind
  set behind [sram_behind]
  set step [expr {max(5.0, abs($previous - $behind))}]
  puts [format "Clock: buffer sram_balance_%d ahead of the SRAM tree, SRAMs %.1f ps from their target" $added $behind]
}
