# ===========================================================================
# scan_stitch.tcl  Scan chains stitched by placement
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

read_views
read_db $::env(INPUT)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set chain_report [file join $report_dir 3_2_scan_chains.txt]
if {![dict size $scan_chains]} {
  puts "Scan chains: none defined for $design"
}

# ---------------------------------------------------------------------------
# Clock domains
# ---------------------------------------------------------------------------

# The input ports from which a net is reached through logic gates and clock
# gates. Of a clock gate only the clock input is followed, and any other
# cell with a clock pin ends the trace.
proc net_sources {net depth} {
  global net_source_cache
  set name [$net getName]
  if {[info exists net_source_cache($name)]} {
    return $net_source_cache($name)
  }
  if {$depth > 24} {
    error "clock trace from [$net getName] is deeper than 24 cells"
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set inputs {}
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend inputs [$inst findITerm CLK]
    } elseif {[$inst findITerm CLK] eq "NULL"} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
    }
    foreach input $inputs {
      if {[$input getNet] ne "NULL"} {
        lappend ports {*}[net_sources [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  set net_source_cache($name) [lsort -unique $ports]
  return $net_source_cache($name)
}

set chain_ports {}
dict for {chain domains} $scan_chains {
  foreach port $domains {
    dict lappend chain_ports $port $chain
  }
}

foreach port [dict keys $chain_ports] {
  set members($port) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set found {}
  foreach port [net_sources [[$inst findITerm CLK] getNet] 0] {
    if {[dict exists $chain_ports $port]} {
      lappend found $port
    }
  }
  if {[llength $found] != 1} {
    error "[$inst getName] is clocked from {$found}, not from one domain of a chain"
  }
  lappend members([lindex $found 0]) $inst
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A domain that several chains take is cut into parts of equal length from
# west to east, one part for each chain in the order given.
dict for {port chains} $chain_ports {
  if {[llength $chains] == 1} {
    set segment_members([lindex $chains 0],$port) $members($port)
    continue
  }
  set keyed {}
  foreach inst $members($port) {
    lappend keyed [list [lindex [centre $inst] 0] $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set count [llength $keyed]
  set parts [llength $chains]
  set index 0
  foreach chain $chains {
    set first [expr {$count * $index / $parts}]
    set last  [expr {$count * ($index + 1) / $parts - 1}]
    set segment_members($chain,$port) {}
    foreach entry [lrange $keyed $first $last] {
      lappend segment_members($chain,$port) [lindex $entry 1]
    }
    incr index
  }
}

# Bands across the domain's flip-flops, each walked in the opposite sense to
# the one before. A band is about 1.4 times the flip-flops' mean spacing
# high, which keeps both the steps along a band and those between bands
# short.
proc serpentine {insts upward start_x} {
  global row_height dbu
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
  set row    [expr {round($row_height * $dbu)}]
  set band   [expr {max($row, round(sqrt(2.0 * $width * $height / [llength $insts]) / $row) * $row)}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set left   [tcl::mathfunc::min {*}$xs]

  set bands {}
  foreach inst $insts x $xs y $ys {
    dict lappend bands [expr {($y - $bottom) / $band}] [list $x $inst]
  }
  set band_indices [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set band_indices [lreverse $band_indices]
  }

  # The first band runs away from the side where the walk starts
  set eastward [expr {$start_x < $left + $width / 2}]
  set order {}
  foreach index $band_indices {
    set entries [lsort -integer -index 0 [dict get $bands $index]]
    if {!$eastward} {
      set entries [lreverse $entries]
    }
    foreach entry $entries {
      lappend order [lindex $entry 1]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# A synchronizer's first stage may be metastable, so it never drives a
# latch or a port. One that lands last in a segment changes places with the
# nearest flip-flop before it that is not a first stage.
proc end_off_first_stage {order} {
  global sync_first_stages
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set first_stage 0
    foreach pattern $sync_first_stages {
      if {[string match $pattern [[lindex $order $index] getName]]} {
        set first_stage 1
      }
    }
    if {!$first_stage} break
  }
  if {$index < 0} {
    error "every flip-flop of a segment is a synchronizer's first stage"
  }
  if {$index < $last} {
    set moved [lindex $order $index]
    set order [linsert [lreplace $order $index $index] end $moved]
  }
  return $order
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

lassign $buffer_cell buffer_master buffer_input buffer_output
lassign $lockup_latch latch_master latch_data latch_clock latch_output

proc place_near {inst x y} {
  global core
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc output_net {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set report_lines {}
dict for {chain domains} $scan_chains {
  set input_port  [$block findBTerm "scan_in\[$chain\]"]
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  if {$input_port eq "NULL" || $output_port eq "NULL"} {
    error "chain $chain needs ports scan_in\[$chain\] and scan_out\[$chain\]"
  }

  # Input buffer at the pin
  set input_net [$input_port getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block [$input_port getName]]
    $input_port connect $input_net
  }
  set input_buffer [odb::dbInst_create $block [$db findMaster $buffer_master] scan_in_buffer_$chain]
  [$input_buffer findITerm $buffer_input] connect $input_net
  set previous [odb::dbNet_create $block scan_chain_${chain}_in]
  [$input_buffer findITerm $buffer_output] connect $previous
  place_near $input_buffer {*}[pin_centre $input_port]

  # Segments, each ordered from where the last one ended
  set elements {}
  lassign [pin_centre $input_port] walk_x walk_y
  set upward [expr {$walk_y < ([$core yMin] + [$core yMax]) / 2}]
  set segment 0
  foreach port $domains {
    if {![llength $segment_members($chain,$port)]} {
      error "chain $chain: no scan flip-flop is clocked from $port"
    }
    set order [end_off_first_stage [serpentine $segment_members($chain,$port) $upward $walk_x]]
    set segment_lines($chain,$segment) [list $port [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    foreach inst $order {
      lappend elements [list $inst SI QN]
    }
    lassign [centre [lindex $order end]] walk_x walk_y
    set upward [expr {!$upward}]

    # Lockup latch after every segment but the last, next to its end
    if {$port ne [lindex $domains end]} {
      set latch [$block findInst scan_lockup_$chain]
      if {$latch eq "NULL"} {
        error "chain $chain has no lockup latch scan_lockup_$chain"
      }
      set latch_clock_iterm [$latch findITerm $latch_clock]
      $latch_clock_iterm disconnect
      $latch_clock_iterm connect [[[lindex $order end] findITerm CLK] getNet]
      place_near $latch $walk_x $walk_y
      lappend elements [list $latch $latch_data $latch_output]
    }
    incr segment
  }

  # Each element reads the output of the one before
  set index 0
  foreach element $elements {
    lassign $element inst input output
    set input_iterm [$inst findITerm $input]
    $input_iterm disconnect
    $input_iterm connect $previous
    set previous [output_net [$inst findITerm $output] scan_chain_${chain}_$index]
    incr index
  }

  # Output buffer at the pin. The tie cell that held the port low goes
  # once it holds nothing else.
  set old_net [$output_port getNet]
  if {$old_net ne "NULL"} {
    $output_port disconnect
    set old_iterms [$old_net getITerms]
    if {![llength [$old_net getBTerms]] && [llength $old_iterms] <= 1} {
      foreach iterm $old_iterms {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {![llength [$old_net getITerms]]} {
        odb::dbNet_destroy $old_net
      }
    }
  }

  # The net that held the port low may still hold other ports. It is
  # renamed, because the netlist writer would read its name as the port.
  set named [$block findNet [$output_port getName]]
  if {$named ne "NULL"} {
    $named rename "[$output_port getName]_tie"
  }
  set output_net [odb::dbNet_create $block [$output_port getName]]
  $output_port connect $output_net
  set output_buffer [odb::dbInst_create $block [$db findMaster $buffer_master] scan_out_buffer_$chain]
  [$output_buffer findITerm $buffer_input] connect $previous
  [$output_buffer findITerm $buffer_output] connect $output_net
  place_near $output_buffer {*}[pin_centre $output_port]

  set segment_count $segment
  for {set segment 0} {$segment < $segment_count} {incr segment} {
    lappend report_lines [format "%5d  %-10s %6d  %-48s %s" $chain {*}$segment_lines($chain,$segment)]
  }
}

# Port buffers left without loads
# Placement buffered each scan_in, whose buffer fed the first flip-flop
# until stitching. The chain's own buffer has taken over, so the old one
# drives nothing now and goes.
dict for {chain domains} $scan_chains {
  set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$input_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] eq "scan_in_buffer_$chain" || [[$inst getMaster] isSequential]} continue
    set outputs {}
    set loads 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend outputs $output
        incr loads [expr {[llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] - 1}]
      }
    }
    if {$loads} continue
    foreach output $outputs {
      set dangling [$output getNet]
      $output disconnect
      odb::dbNet_destroy $dangling
    }
    puts "Scan chain $chain: [$inst getName] on scan_in\[$chain\] drove nothing and is removed"
    odb::dbInst_destroy $inst
  }
}

global_connect

# ---------------------------------------------------------------------------
# Check and report
# ---------------------------------------------------------------------------

# Each chain is walked from its input port along the scan inputs. Every
# scan flip-flop must be met exactly once.
set seen {}
set order_lines {}
set summary_lines {}
dict for {chain domains} $scan_chains {
  set net  [[[$block findInst scan_in_buffer_$chain] findITerm $buffer_output] getNet]
  set walk {}
  set flops 0
  set wire 0
  set last_place [pin_centre [$block findBTerm "scan_in\[$chain\]"]]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set pin  [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {($pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]) || $inst eq [$block findInst scan_lockup_$chain] && $pin eq $latch_data} {
        set next $inst
      }
      if {$inst eq [$block findInst scan_out_buffer_$chain]} {
        set next end
      }
    }
    if {$next eq "" || $next eq "end"} break
    if {[dict exists $seen [$next getName]]} {
      error "chain $chain meets [$next getName] twice"
    }
    dict set seen [$next getName] $chain
    lassign [centre $next] x y
    set wire [expr {$wire + abs($x - [lindex $last_place 0]) + abs($y - [lindex $last_place 1])}]
    set last_place [list $x $y]
    lappend walk [$next getName]
    lappend order_lines [format "%5d  %6d  %s" $chain [llength $walk] [$next getName]]
    if {[$next findITerm SI] ne "NULL"} {
      incr flops
      set net [[$next findITerm QN] getNet]
    } else {
      set net [[$next findITerm $latch_output] getNet]
    }
  }
  if {$next ne "end"} {
    error "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend summary_lines [format "%5d  %6d  %6d  %12.1f" $chain [llength $walk] $flops [expr {$wire / double($dbu)}]]
  puts [format "Scan chain %d: %d flip-flops, %.1f um between cells" $chain $flops [expr {$wire / double($dbu)}]]
}

# Each flip-flop of a chain inverts, because SDFH has only QN. The lockup
# latch does not.
set handle [open $chain_report w]
puts $handle [format "%5s  %-10s %6s  %-48s %s" chain domain length first last]
puts $handle [join $report_lines "\n"]
puts $handle ""
puts $handle [format "%5s  %6s  %6s  %12s" chain cells flops wire_um]
puts $handle [join $summary_lines "\n"]
puts $handle ""
puts $handle [format "%5s  %6s  %s" chain step cell]
puts $handle [join $order_lines "\n"]
close $handle

set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
    incr unchained
  }
}
if {$unchained} {
  error "$unchained scan flip-flops are on no chain"
}

write_stage $::env(RESULT)
