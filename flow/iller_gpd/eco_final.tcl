# ===========================================================================
# eco_final.tcl  Final ECO on the routed top: repair in place, route the
#                changed nets only
# ===========================================================================
#
# The ECO stage (eco.tcl) repairs the routed top with estimated wires on
# the nets that it makes, and its route moves slack once more: run
# top-route-5 ended with hold at FF 3.8 ps short at SRAM address pins, 105
# pins over the slew limit and one clock pin at 78 ps of slew, all on nets
# that the repair had left in range before its route. This stage works on
# the ECO's routed database and its own extraction (eco_extract.tcl),
# changes only what it must, keeps every other wire, and routes the nets
# that it changed.

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set ::clock_tree_built 1
open_stage $::env(INPUT)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Every net is estimated from the placement first, and the extraction then
# replaces the estimate on each net that it holds. A net that the repair
# below makes or changes has no extracted wire (EST-0027), and the resizer
# estimates it from the placement in its place, so that its new buffers
# are sized for their wires and not for their pins alone.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

set stage 5_3_eco_unrepaired
source [file join $flow_dir common report_timing.tcl]

# ---------------------------------------------------------------------------
# Layout before the repair
# ---------------------------------------------------------------------------

snapshot_layout cells_before nets_before

# New cells and nets take different names: a cell and a net of one name
# break the Verilog netlist (run top-route-6's gate simulation at
# sign-off).
#
# A new cell's place, in microns, for the legalizer to start from. The
# cell is the driver of the net that the load pin (an odb pin) now sits on,
# since insert_buffer may append a number to the name that it is given.
proc place_near {load x y} {
  global dbu
  set inst [[$load getNet] getFirstDriverInst]
  if {$inst eq "NULL"} {
    error "eco: no driver on [[$load getNet] getName]"
  }
  $inst setLocation [expr {round($x * $dbu) - [[$inst getMaster] getWidth] / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# The parasitics of a net that insert_buffer cuts, and of the net that it
# makes, are not estimated again when the buffer moves: read before that,
# the delay of a buffer put beside the driver of a 500 um wire included the
# whole wire (a trial read 152 ps at FF with the buffer at the pin). Each
# such net is estimated again from the placement before a delay is read,
# and the buffer is made at its place (-location): a buffer made without
# one and moved after was still timed where insert_buffer had put it, by
# its driver (a third run read 60 ps for one BUFx2 at each lane reset and
# 160 ps for one at partition 7's scan_in, 3 um from the pin).
#
# Even so, the first buffer's delay is read with the slew at the end of
# the wire ahead of it, which the placement estimate makes far slower than
# the extraction (a fourth run, with -location, read the same 60 and 160
# ps), so a delay read here stands for more than the routed one. Each
# chain therefore also has a least number of buffers, from the routed
# figures of run top-route-7: three BUFx2 at a lane reset left lane 7 0.2
# ps of removal slack at FF, about 11 ps a buffer, and partition 0's
# scan_in missed hold by 11.2 ps with none.
# The delay added is read from the first new buffer's input to the pin, so
# that the wire ahead of it, extracted before the cut and estimated after
# it, does not count: counted from the pin's first arrival, it held the
# difference between the estimate and the extraction of that wire (a first
# run of this stage read 332 ps for one BUFx2 at partition 7's scan_in,
# and took up to nine BUFx2 for 55 ps at a lane reset).
proc estimate_nets {names} {
  foreach name $names {
    est::estimate_parasitic_net [get_nets $name]
  }
}

# Delay at the fast corner from pin 'from' to pin 'to' on the latest path
# that the report selects ('-through to' or '-to to'). A path end's arrival
# is that of its endpoint, so each pin's arrival is read off the report's
# lines, input pins included; the first line of a pin is its data arrival.
proc fast_delay {selector from to} {
  set command [list report_checks -path_delay max {*}$selector -corner fast \
    -unconstrained -fields {input_pins} -digits 3]
  tee -variable text -quiet $command
  set times [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+[v^]\s+(\S+)\s} $line -> time pin]} {
      if {![dict exists $times $pin]} {
        dict set times $pin $time
      }
    }
  }
  foreach pin [list $from $to] {
    if {![dict exists $times $pin]} {
      error "eco: no arrival at $pin in the report of $selector"
    }
  }
  return [expr {[dict get $times $to] - [dict get $times $from]}]
}

# Buffers on the net into one load pin until both the least count and the
# least delay at the fast corner are reached. Each is made beside the
# driver of the net it cuts ('driver') or 3 um below the pin ('pin').
proc delay_pin {iterm pin_name buffer least_count least_delay most_count selector where prefix} {
  global dbu
  set first ""
  set added 0.0
  set count 0
  while {$count < $least_count || $added < $least_delay} {
    if {[incr count] > $most_count} {
      error "eco: $pin_name took more than $most_count buffers"
    }
    set net [$iterm getNet]
    if {$where eq "pin"} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {[$box yMin] / double($dbu) - 3.0}]
    } elseif {[$net getFirstDriverInst] ne "NULL"} {
      lassign [inst_centre [$net getFirstDriverInst]] x y
    } else {
      lassign [list 0 0] x y
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - 2.0}]
      }
    }
    insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins [get_pins $pin_name] \
      -location [list $x $y] -buffer_name ${prefix}_buffer -net_name ${prefix}_net
    place_near $iterm $x $y
    estimate_nets [list [$net getName] [[$iterm getNet] getName]]
    if {$first eq ""} {
      set first "[[[$iterm getNet] getFirstDriverInst] getName]/A"
    }
    set added [fast_delay [list $selector [get_pins $pin_name]] $first $pin_name]
  }
  puts [format "ECO: %s delayed by %.1f ps at the fast corner in %d buffers" $pin_name $added $count]
}


# ---------------------------------------------------------------------------
# Lane resets
# ---------------------------------------------------------------------------

# Each lane_rst_n port goes straight to its partition's pin, behind which
# the partition's reset synchronizer takes it on the lane clock. In shift
# mode that clock is scan_clk at the partition pin, and the top's shift
# constraints give the port the tester's 0 ps hold window, so flat timing
# checks the removal of the reset at the synchronizer's two stages. Run
# top-route-5 missed it at the eighth partition by 37.2 ps at SS and 33.8
# ps at FF (lane 6: +12.9 ps), which neither level sees alone: the
# partition's model has no removal arc from the pin, and the top's own
# timing ends at it. Each of the eight nets gets the same delay, at least
# lane_reset_delay at the fast corner, in buffers ahead of the cell that
# drives the partition pin. Run top-route-7 read that delay before the cut
# nets were estimated again (64 to 94 ps for three buffers each), and flat
# timing then found lane 7's removal passing by 0.2 ps at FF.
#
# The partition pin lies on the partition's north edge, 2.2 um below the
# die's, where no row stands, so its driver sits south of the partition and
# its wire runs around it. That driver was sized by the flow for the wire.
# The delay buffers stand beside it and feed its input, so it keeps
# driving the wire to the pin; the delay is read from the first buffer's
# input to the driver's input, the chain alone. A chain whose last buffer
# drives that wire instead leaves the pin far over its 250 ps limit: in run
# release-1.2 (part 3) the last BUFx2 stood about 70 um south of the pin,
# the placement estimate read 56.3 ps of transition at u_lane7/lane_rst_n
# and u_lane2/lane_rst_n, and the routed extraction 302.1 and 305.3 ps.
set lane_reset_delay  55.0
set lane_reset_count  5
set lane_reset_buffer BUFx2_ASAP7_75t_R

# Buffers ahead of the driver of the net into one load pin, each beside
# that driver, until both the least count and the least delay at the fast
# corner are reached. The driver must be a one-input cell whose output
# drives that pin alone.
proc delay_ahead {iterm pin_name buffer least_count least_delay most_count prefix} {
  set driver [[$iterm getNet] getFirstDriverInst]
  if {$driver eq "NULL"} {
    error "eco: no driver on the net into $pin_name"
  }
  set inputs {}
  foreach driver_iterm [$driver getITerms] {
    if {[$driver_iterm isInputSignal]} {
      lappend inputs $driver_iterm
    }
  }
  set loads 0
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal]} {
      incr loads
    }
  }
  if {[llength $inputs] != 1 || $loads != 1 || [llength [[$iterm getNet] getBTerms]] != 0
      || ![regexp {^[A-Za-z0-9_]+$} [$driver getName]]} {
    error "eco: the driver [$driver getName] of $pin_name is not a one-input cell driving that pin alone"
  }
  set input [lindex $inputs 0]
  set input_name "[$driver getName]/[[$input getMTerm] getName]"
  set driver_master [[$driver getMaster] getName]
  lassign [inst_centre $driver] x y
  set first ""
  set added 0.0
  set count 0
  while {$count < $least_count || $added < $least_delay} {
    if {[incr count] > $most_count} {
      error "eco: $pin_name took more than $most_count buffers"
    }
    set net [$input getNet]
    insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins [get_pins $input_name] \
      -location [list $x $y] -buffer_name ${prefix}_buffer -net_name ${prefix}_net
    place_near $input $x $y
    estimate_nets [list [$net getName] [[$input getNet] getName]]
    if {$first eq ""} {
      set first "[[[$input getNet] getFirstDriverInst] getName]/A"
    }
    set added [fast_delay [list -through [get_pins $pin_name]] $first $input_name]
  }
  puts [format "ECO: %s delayed by %.1f ps at the fast corner in %d buffers ahead of its driver %s (%s)" \
    $pin_name $added $count [$driver getName] $driver_master]
}

# The reset has no hold check at the top (its release is asynchronous
# there), so the delay is read on its latest path at the fast corner.
for {set lane 0} {$lane < 8} {incr lane} {
  set iterm [[$block findInst u_lane$lane] findITerm lane_rst_n]
  delay_ahead $iterm u_lane$lane/lane_rst_n $lane_reset_buffer $lane_reset_count $lane_reset_delay 12 eco_lane_reset
}

# ---------------------------------------------------------------------------
# Partition scan inputs
# ---------------------------------------------------------------------------

# Chain 1 of each partition starts at a core flip-flop (u_deskew.entry_reg
# [0][316]), which in shift mode takes scan_clk through the top's core tree
# and then the partition's own, while the shift constraints refer the
# tester's 0 ps hold window at scan_in to the mean scan_clk arrival. At FF
# partition 0's core flip-flops take scan_clk 66 ps after that mean, and
# flat shift timing of run top-route-7 missed hold by 11.2 ps from
# scan_in[1], [7] and [3] (partitions 0, 3 and 1). The partition's timing
# view has no arc at its scan_in pins, so the top's own timing and its
# sign-off end there unconstrained; only flat timing checks these paths.
# Each partition's chain-1 input gets at least scan_in_delay of delay at
# the fast corner, in buffers placed just outside the partition pin: the
# scan_in ports stand on the west edge, up to 500 um from the pin, so the
# long wire stays with the driver that was sized for it and each delay
# buffer drives a short stub (a trial placed them beside the west-edge
# input buffers, where one BUFx2 took the whole wire: 152 ps at FF for
# partition 7). The delay is read on the unconstrained path to the
# partition pin. Chain 0 starts at a lane flip-flop, clocked from the
# partition's lane_rclk pin, and is left alone.
set scan_in_delay  30.0
set scan_in_count  3
set scan_in_buffer BUFx2_ASAP7_75t_R

# The functional constraints cut every path from the scan_in ports with a
# false path once scan flip-flops exist (specification section 6.2), and
# the timer then propagates no arrival from those ports, so no delay to the
# partition pin could be read (run top-route-13 stopped here: "no arrival
# at eco_scan_in_buffer11964/A"). The exception is lifted for the reading
# and set again after it, as the constraints set it. OpenROAD's Tcl has no
# reset_path command, so the timer's own call is used; a trial on run
# top-route-13's ECO database read the path to u_lane0/scan_in[1] with the
# exception lifted, and none with it set again.
set scan_in_cut [expr {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]] > 0}]
if {$scan_in_cut} {
  set keys(-from) [get_ports scan_in*]
  set arg_error 0
  sta::reset_path_cmd [sta::parse_from_arg keys arg_error] {} NULL all
  unset keys
}

for {set lane 0} {$lane < 8} {incr lane} {
  set iterm [[$block findInst u_lane$lane] findITerm "scan_in\[1\]"]
  if {$iterm eq "NULL"} {
    error "eco: no pin u_lane$lane/scan_in\[1\]"
  }
  delay_pin $iterm "u_lane$lane/scan_in\[1\]" $scan_in_buffer $scan_in_count $scan_in_delay 8 \
    -to pin eco_scan_in
}

if {$scan_in_cut} {
  set_false_path -from [get_ports scan_in*]
}

# ---------------------------------------------------------------------------
# Clock pins far from their leaf buffer
# ---------------------------------------------------------------------------

# A leaf buffer's register placed far from the others gets a long leaf
# wire: u_apb.reg_sel_reg[1] sat 84 um from its leaf buffer in run
# top-route-5, and its clock pin's slew was 78.4 ps at TT against 60
# (u_apb.apb_irq_reg sat 90 um from its own). Such a register gets a
# buffer of its own halfway along the wire, fed by its leaf net, so that
# each half of the wire is a quarter of the RC.
set leaf_reach      60.0
set far_leaf_buffer BUFx4_ASAP7_75t_L
set far_pins 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in {fakeram_256x64 iller_lane}} continue
  set inst [sta::sta_to_db_inst $cell]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstDriverInst]
  if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
  lassign [inst_centre $driver] dx dy
  lassign [inst_centre $inst] rx ry
  set reach [expr {abs($rx - $dx) + abs($ry - $dy)}]
  if {$reach <= $leaf_reach} continue
  incr far_pins
  if {$far_pins > 8} {
    error "eco: more than 8 clock pins lie over $leaf_reach um from their leaf buffer"
  }
  insert_buffer -buffer_cell $far_leaf_buffer -net [$net getName] -load_pins [list $pin] \
    -buffer_name eco_far_leaf_buffer -net_name eco_far_leaf_net
  place_near $iterm [expr {($rx + $dx) / 2.0}] [expr {($ry + $dy) / 2.0}]
  puts [format "ECO: %s %.1f um from its leaf buffer %s, buffered halfway" [get_full_name $pin] $reach [$driver getName]]
}
puts "ECO: $far_pins clock pins far from their leaf buffer"

# ---------------------------------------------------------------------------
# Branches far from their parent
# ---------------------------------------------------------------------------

# The core tree's easternmost branch of the south edge, clkbuf_6_46_0,
# holds the replay registers of sequence slot 0 (port registers). The ECO
# stage moved it among its leaves at x = 347 um, 66 um from its parent
# clkbuf_4_11_0 at x = 281 um, whose net then carried 35 fF and drove the
# branch's large input through the whole wire: 94 ps from the parent's
# output to the branch's, against 43 ps for a sibling beside it, and the
# registers came 58 ps after the mean arrival at SS, against 44.4 ps that
# sign-off allows (run top-route-5). A branch that stands more than
# branch_reach from its parent is given a parent of its own: a buffer on
# the grandparent's net, halfway between the grandparent and the branch.
# The branch keeps its number of stages, each of its two wires is half
# as long, and the old parent sheds the long wire, which also brings its
# other branches earlier.
set branch_reach  45.0
set trunk_buffer  BUFx16f_ASAP7_75t_L
set new_parents   0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_\d+_\d+_0_} [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm A] getNet]
  set parent [$input getFirstDriverInst]
  if {$parent eq "NULL" || ![regexp {^clkbuf_\d+_\d+_0_} [$parent getName]]} continue
  set grand_net [[$parent findITerm A] getNet]
  set grand [$grand_net getFirstDriverInst]
  if {$grand eq "NULL" || ![regexp {^clkbuf_} [$grand getName]]} continue
  lassign [inst_centre $inst] bx by
  lassign [inst_centre $parent] px py
  lassign [inst_centre $grand] gx gy
  set reach [expr {abs($bx - $px) + abs($by - $py)}]
  if {$reach <= $branch_reach} continue
  incr new_parents
  set x [expr {($bx + $gx) / 2.0}]
  set y [expr {($by + $gy) / 2.0}]
  set buffer [odb::dbInst_create $block [$db findMaster $trunk_buffer] eco_clock_parent_buffer_$new_parents]
  set net [odb::dbNet_create $block eco_clock_parent_net_$new_parents]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $grand_net
  [$buffer findITerm Y] connect $net
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $net
  place_near [$inst findITerm A] $x $y
  puts [format "ECO: branch %s stood %.1f um from its parent %s; it now hangs on %s at (%.1f, %.1f), fed by %s" \
    [$inst getName] $reach [$parent getName] [$buffer getName] $x $y [$grand getName]]
}
puts "ECO: $new_parents branches given a parent of their own"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# The wires are extracted, and only the nets that this stage changes are
# routed again, so the margins need not allow for a new route
repair_design_with_scan -slew_margin 10 -cap_margin 10

# repair_design leaves a wide net whose slew comes from its wire: in a
# first run of this stage it left net6213 as it was, one BUFx24 driving 136
# OA211x2 inputs along a long wire, 60 of them over 320 ps at SS (359.8 ps
# at worst). A net with at least split_pins load pins still over the limit
# has its loads split along the row into groups of at most split_group,
# each with a buffer of its own at the group's middle, so that the driver's
# wire carries a few buffer inputs and each group's wire is short.
set split_pins   8
set split_group  24
set split_buffer BUFx12f_ASAP7_75t_SL
set violators [dict create]
tee -variable slew_report -quiet {report_check_types -max_slew -violators}
foreach line [split $slew_report "\n"] {
  if {![regexp {^\s*(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+} $line -> inst_name pin_name]} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} continue
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
  dict lappend violators [[$iterm getNet] getName] $iterm
}
set split_nets 0
dict for {net_name iterms} $violators {
  if {[llength $iterms] < $split_pins} continue
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads [concat [inst_centre [$iterm getInst]] [list $iterm]]
  }
  set loads [lsort -real -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / double($split_group)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      lassign $entry x y iterm
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    insert_buffer -buffer_cell $split_buffer -net $net_name -load_pins $pins \
      -buffer_name eco_split_buffer -net_name eco_split_net
    place_near [lindex $group 0 2] [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  }
  incr split_nets
  puts [format "ECO: %s, %d of its %d loads over the slew limit, split into %d groups" \
    $net_name [llength $iterms] [llength $loads] $groups]
}
puts "ECO: $split_nets wide nets split"

# A partition input takes at most 250 ps of transition (its timing view's
# limit, specification section 8.5), and repair_design leaves some of the
# top's port buffers that drive those pins over it: in run release-1.2 the
# ECO stage's routed extraction read 274.6 ps at u_lane2/lane_rxd[16]
# (input290, a BUFx2 with 70 um of wire to the pin) and five more partition
# inputs from 252 to 262 ps, this stage left them as they were, and the
# last ECO's faster flavour left u_lane2/lane_rxd[16] at 257.4 ps, which
# sign-off failed. Each buffer that drives a partition input alone and
# leaves it over 90 % of the limit (the repair's own slew margin) is taken
# one size up at a time, to at most partition_pin_largest, until the pin is
# under it; the changed cell is legalized and its nets routed with the rest.
set partition_pin_limit   250.0
set partition_pin_target  [expr {0.9 * $partition_pin_limit}]
set partition_pin_sizes   {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f}
proc pin_slew {pin_name} {
  tee -variable text -quiet [list report_slews [get_pins $pin_name]]
  set worst 0.0
  foreach {match value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}
set resized_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "iller_lane"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || [$driver isDoNotTouch]} continue
    if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} [[$driver getMaster] getName] -> size flavour]} continue
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set slew [pin_slew $pin_name]
    if {$slew <= $partition_pin_target} continue
    set before $slew
    set from [[$driver getMaster] getName]
    set index [lsearch -exact $partition_pin_sizes $size]
    while {$slew > $partition_pin_target && $index >= 0 && $index < [llength $partition_pin_sizes] - 1} {
      incr index
      set master [$db findMaster [lindex $partition_pin_sizes $index]$flavour]
      if {$master eq "NULL"} continue
      $driver swapMaster $master
      set slew [pin_slew $pin_name]
    }
    incr resized_pins
    puts [format "ECO: %s %.1f ps, its driver %s from %s to %s, now %.1f ps" \
      [$inst getName]/[[$iterm getMTerm] getName] $before [$driver getName] $from [[$driver getMaster] getName] $slew]
  }
}
puts "ECO: $resized_pins partition inputs over [format %.0f $partition_pin_target] ps had their driver sized up"

repair_timing -setup -setup_margin 5.0 -verbose
repair_timing -hold -setup_margin 5.0 -hold_margin 8.0 -verbose

set stage 5_3_eco_repaired
source [file join $flow_dir common report_timing.tcl]

connect_supplies

legalize_changed cells_before

# ---------------------------------------------------------------------------
# Route the changed nets
# ---------------------------------------------------------------------------

set changed [changed_nets cells_before nets_before]
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $changed] nets changed, their wires removed"

# A kept wire that lies on a pin of its own net across a gcell line can
# stop the route of the changed nets. A worker of the detailed router takes
# as its terms the pins that its wires touch inside its box, and stops on a
# term none of whose access points lies inside the box (DRT-1231). In run
# release-1.2's second try this stage's route stopped so in its third
# iteration: net _08545_ ran on M2 from x = 304.029 to 304.380 um, split at
# the gcell line x = 304.380, and then to the access point at 304.389, on
# the M2 shape of u_sequencer.buffer_data_reg[2][96]/D (304.358 to 304.510);
# the worker whose box ended at x = 304.380 held the wire on the pin and no
# access point. The wire had come unchanged from 5_route through the ECO's
# route, whose workers had not had that box edge near a violation. Every
# net whose wire, via or segment, overlaps a pin shape of its own net on the
# same layer at a gcell line has its wires removed here and is routed with
# the changed nets from its fresh guide (on that run's database: 280 nets,
# one of them a clock net, found in 75 s).
proc gcell_line_within {lines low high} {
  set index [lsearch -bisect -integer -sorted $lines $high]
  return [expr {$index >= 0 && [lindex $lines $index] >= $low}]
}

proc gcell_line_pin_nets {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [lsort -integer -unique [$grid getGridX]]
  set ys [lsort -integer -unique [$grid getGridY]]
  set decoder [odb::dbWireDecoder]
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    # Each point of the wire, and each straight run between two points of
    # one path, as {layer xlo ylo xhi yhi}
    set runs {}
    set previous {}
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} break
      if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        set layer [[$decoder getLayer] getName]
        lappend runs [list $layer $x $y $x $y]
        if {$previous ne {}} {
          lassign $previous px py
          if {$px == $x || $py == $y} {
            lappend runs [list $layer [expr {min($px, $x)}] [expr {min($py, $y)}] [expr {max($px, $x)}] [expr {max($py, $y)}]]
          }
        }
        set previous [list $x $y]
      } elseif {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
                || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
        set previous {}
      }
    }
    # The net's pin shapes as {pin layer xlo ylo xhi yhi}
    set shapes {}
    foreach iterm [$net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        lappend shapes [list $pin [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list "PIN/[$bterm getName]" [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set hit ""
    foreach shape $shapes {
      lassign $shape pin layer sxl syl sxh syh
      foreach run $runs {
        lassign $run run_layer xl yl xh yh
        if {$run_layer ne $layer} continue
        set oxl [expr {max($xl, $sxl)}]
        set oxh [expr {min($xh, $sxh)}]
        set oyl [expr {max($yl, $syl)}]
        set oyh [expr {min($yh, $syh)}]
        if {$oxl > $oxh || $oyl > $oyh} continue
        if {[gcell_line_within $xs $oxl $oxh] || [gcell_line_within $ys $oyl $oyh]} {
          set hit $pin
          break
        }
      }
      if {$hit ne ""} break
    }
    if {$hit ne ""} {
      dict set found [$net getName] [list $net $hit]
    }
  }
  return $found
}

set line_nets [gcell_line_pin_nets]
set line_clocks 0
set line_report [file join $report_dir 5_3_eco_gcell_line_nets.txt]
set handle [open $line_report w]
puts $handle "# Nets whose kept wire overlaps a pin of its own at a gcell line; their wires are removed and routed again"
dict for {name entry} $line_nets {
  lassign $entry net pin
  set kind [$net getSigType]
  if {$kind eq "CLOCK"} {
    incr line_clocks
  }
  puts $handle "$name $kind $pin"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $handle
puts "ECO: [dict size $line_nets] nets with a wire on a pin of their own at a gcell line ($line_clocks clock nets), their wires removed, see [file tail $line_report]"

# The detailed router keeps every other wire and routes the changed nets
# from fresh guides, in a session of its own (eco_reroute.tcl). Routed in
# the session that made the edits, such routes stopped on a pin without
# access point (DRT-1231) in runs top-route-10 to top-route-14 and
# release-1.1, and the route of run release-1.2's first try had not ended
# when its session stopped.

# Fresh guides for every net. An incremental global route, started in a
# session that opened a routed database, left the guides of unchanged nets
# short of their pins (run top-route-3: 6,324 nets, then a crash of the
# detailed router; a trial of this stage: a guide reaching one of two pins
# of an unchanged net, RSZ-0074).
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file [file join $report_dir 5_3_eco_congestion.rpt]

write_stage $::env(REROUTE)
