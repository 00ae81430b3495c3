# ===========================================================================
# floorplan_check.tcl  Floorplan and scan targets of one level
# ===========================================================================

# Run from the project root:
#   CHECK_LEVEL=iller_gpd CHECK_DB=build/iller_gpd/3_place.odb \
#     openroad -no_init -exit flow/check/floorplan_check.tcl
# A floorplan database is held to the starting utilization, a placed one
# allows for the cells that placement and repair add.

set level      $::env(CHECK_LEVEL)
set database   $::env(CHECK_DB)
set flow_root  [file normalize [file join [file dirname [info script]] .. ..]]
set failures   0

source [file join [file dirname [info script]] layout_measures.tcl]

proc report {name passed detail} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

# ===========================================================================
# Targets
# ===========================================================================

# Targets of the specification, and the tolerance that this check allows
set target_utilization(iller_gpd)   0.52
set target_utilization(iller_lane)  0.58
set target_top_layer(iller_gpd)     M7
set target_top_layer(iller_lane)    M6
set target_supply_layer(iller_gpd)  M9
set target_supply_layer(iller_lane) M6
set starting_tolerance              0.01
set placed_growth                   0.08
set channel_limit                   10.0
set aspect_range                    {2.5 3.5}
set fabric_fraction                 [expr {1.0 / 3.0}]
set fabric_tolerance                0.01
set clock_pin_tolerance             0.02

if {![info exists target_utilization($level)]} {
  puts "FAIL level          unknown level $level"
  exit 1
}

# ===========================================================================
# Settings of the flow
# ===========================================================================

# The level's setup file is read after the platform's in a plain
# interpreter, so it can hold no tool command outside its procedures.
set settings [interp create]
set setup_file [file join $flow_root flow $level setup.tcl]
$settings eval [list set project_dir $flow_root]
$settings eval [list set flow_dir [file join $flow_root flow]]
$settings eval [list set build_dir [file join $flow_root build $level]]
$settings eval [list set level $level]
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set platform_file [file join $flow_root flow common platform.tcl]
if {[catch {$settings eval [list source $platform_file]; $settings eval [list source $setup_file]} message]} {
  report settings 0 "cannot read $setup_file: $message"
  exit 1
}

proc setting {name} {
  global settings setup_file
  if {![$settings eval [list info exists $name]]} {
    report settings 0 "$name is not set in $setup_file"
    return ""
  }
  return [$settings eval [list set $name]]
}

# ===========================================================================
# Database
# ===========================================================================

if {![file exists $database]} {
  report database 0 "$database does not exist"
  exit 1
}
read_db $database
set block    [ord::get_db_block]
set tech     [[ord::get_db] getTech]
set dbu      [expr {double([$block getDbUnitsPerMicron])}]
set die      [$block getDieArea]
set core     [$block getCoreArea]

proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Instances of a master in the order of the indices in their names
proc instances_in_order {master_name} {
  global block
  set keyed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend keyed [list [regexp -all -inline {[0-9]+} [$inst getName]] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -command compare_indices $keyed] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc compare_indices {left right} {
  foreach a [lindex $left 0] b [lindex $right 0] {
    if {$a eq "" || $b eq ""} { return [expr {$a eq "" ? -1 : 1}] }
    if {$a != $b} { return [expr {$a < $b ? -1 : 1}] }
  }
  return 0
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}

# ===========================================================================
# Utilization
# ===========================================================================

# A floorplan database has its taps and a few fixed cells placed, a placed
# one all its cells
set placed 0
set logic 0
foreach inst $cells {
  if {[is_physical [$inst getMaster]]} continue
  incr logic
  if {[$inst isPlaced]} {
    incr placed
  }
}
lassign [design_area $block] used_area core_area
set utilization [expr {$used_area / $core_area}]
set target      $target_utilization($level)
set stage       [expr {2 * $placed > $logic ? "placed" : "floorplan"}]
if {$stage eq "floorplan"} {
  set low  [expr {$target - $starting_tolerance}]
  set high [expr {$target + $starting_tolerance}]
} else {
  set low  [expr {$target - $starting_tolerance}]
  set high [expr {$target + $placed_growth}]
}
set setting_value [setting core_utilization]
report utilization [expr {$utilization >= $low && $utilization <= $high && $setting_value == $target}] \
  [format "%.1f %% at %s stage, allowed %.1f to %.1f %%, flow setting %s, target %.0f %%" \
    [expr {100 * $utilization}] $stage [expr {100 * $low}] [expr {100 * $high}] $setting_value [expr {100 * $target}]]

if {$level eq "iller_gpd"} {
  set aspect [expr {double([$core dx]) / [$core dy]}]
  report outline [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
    [format "core %.1f x %.1f um, aspect %.2f, allowed %s" [microns [$core dx]] [microns [$core dy]] $aspect $aspect_range]
}

# ===========================================================================
# Partition channels
# ===========================================================================

if {$level eq "iller_gpd"} {
  set lanes [instances_in_order iller_lane]
  set problems {}
  set widest 0.0
  if {[llength $lanes] != 8} {
    lappend problems "[llength $lanes] partitions"
  }
  set previous ""
  foreach inst $lanes {
    set box [$inst getBBox]
    if {abs([microns [expr {[$core yMax] - [$box yMax]}]]) > 1.0} {
      lappend problems "[$inst getName] not on the north edge"
    }
    if {$previous ne ""} {
      set gap [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      set widest [expr {max($widest, $gap)}]
      if {$gap <= 0 || $gap > $channel_limit} {
        lappend problems [format "%.2f um after %s" $gap [$previous getName]]
      }
    }
    set previous $inst
  }
  report channels [expr {[llength $problems] == 0}] \
    [format "widest %.2f um, limit %.1f um, lane 0 west%s" $widest $channel_limit \
      [expr {[llength $problems] ? ": [join $problems {, }]" : ""}]]
} else {
  report channels 1 "no partitions at this level"
}

# ===========================================================================
# Pin sides
# ===========================================================================

proc is_scan_flop {master_name} {
  return [string match SDF* $master_name]
}

proc is_lockup {master_name} {
  return [string match DLL* $master_name]
}

proc is_repeater {master_name} {
  return [expr {[string match BUF* $master_name] || [string match INV* $master_name] || [string match HB* $master_name]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_side {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] >= [$die yMax]} { return north }
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      return inside
    }
  }
  return unplaced
}

proc pin_centre_x {bterm} {
  set box [$bterm getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
}

if {$level eq "iller_gpd"} {
  set side_rules {
    north {lane_rclk* lane_rst_n* lane_rxd*}
    south {rep_* loc_* crd_* core_clk}
    west  {apb_* core_rst_n scan_*}
  }
} else {
  set side_rules {
    north {lane_rclk lane_rst_n lane_rxd*}
    south {core_clk core_rst_n dsk_* apb_* reg_* scan_*}
  }
}

set problems {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $side_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $side }
    }
  }
  set actual [pin_side $bterm]
  incr counted
  if {$wanted eq ""} {
    lappend problems "$name has no rule"
  } elseif {$actual ne $wanted} {
    lappend problems "$name $actual, wanted $wanted"
  }
}

# Lane ports straight above the partition pins that they drive
set offset_worst 0.0
if {$level eq "iller_gpd"} {
  foreach bterm [$block getBTerms] {
    if {![string match lane_* [$bterm getName]]} continue
    # A port buffer may stand between the port and the partition pin
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_repeater [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [output_net [[lindex $loads 0] getInst]]
    }
    set lane_pins {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "iller_lane"} {
        lappend lane_pins $iterm
      }
    }
    if {[llength $lane_pins] != 1} {
      lappend problems "[$bterm getName] reaches [llength $lane_pins] partition pins"
      continue
    }
    set box [[lindex $lane_pins 0] getBBox]
    set offset [expr {abs([pin_centre_x $bterm] - [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]])}]
    set offset_worst [expr {max($offset_worst, $offset)}]
    if {$offset > 0.05} {
      lappend problems [format "%s %.2f um off its partition pin" [$bterm getName] $offset]
    }
  }

  set clock_offset [expr {abs([pin_centre_x [$block findBTerm core_clk]] - [microns [expr {([$die xMin] + [$die xMax]) / 2.0}]])}]
  set clock_limit  [expr {$clock_pin_tolerance * [microns [$die dx]]}]
  if {$clock_offset > $clock_limit} {
    lappend problems [format "core_clk %.1f um from the middle, limit %.1f um" $clock_offset $clock_limit]
  }
} else {
  # dsk_* in the middle half of the south edge
  set quarter [expr {[microns [$die dx]] / 4.0}]
  foreach bterm [$block getBTerms] {
    if {![string match dsk_* [$bterm getName]]} continue
    set x [pin_centre_x $bterm]
    if {$x < [microns [$die xMin]] + $quarter || $x > [microns [$die xMax]] - $quarter} {
      lappend problems "[$bterm getName] outside the middle half of the south edge"
    }
  }
}
if {$level eq "iller_gpd"} {
  set detail [format "%d signal ports, lane ports within %.3f um of their partition pins" $counted $offset_worst]
} else {
  set detail "$counted signal ports, dsk_* in the middle half of the south edge"
}
report pin_sides [expr {[llength $problems] == 0}] \
  "$detail[expr {[llength $problems] ? ": [join [lrange $problems 0 5] {, }]" : ""}]"

# ===========================================================================
# Macro orientation
# ===========================================================================

# Side of the macro on which its signal pins lie, after orientation
proc pin_edge {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin  [$iterm getBBox]
    set body [$inst getBBox]
    return [expr {[$pin xMin] - [$body xMin] < [$body xMax] - [$pin xMax] ? "west" : "east"}]
  }
  return none
}

if {$level eq "iller_gpd"} {
  set srams [instances_in_order fakeram_256x64]
  set problems {}
  set channels {}
  if {[llength $srams] != 16} {
    lappend problems "[llength $srams] SRAMs"
  }
  set previous_x ""
  foreach {first second} $srams {
    set left  [$first getBBox]
    set right [$second getBBox]
    if {[pin_edge $first] ne "east" || [pin_edge $second] ne "west"} {
      lappend problems "[$first getName] [$first getOrient] and [$second getName] [$second getOrient] do not face"
    }
    if {[$left yMin] != [$right yMin] || [microns [expr {[$left yMin] - [$core yMin]}]] > 1.0} {
      lappend problems "[$first getName] pair not on the south edge"
    }
    lappend channels [format "%.2f" [microns [expr {[$right xMin] - [$left xMax]}]]]
    if {$previous_x ne "" && [$left xMin] < $previous_x} {
      lappend problems "[$first getName] west of the bank before it"
    }
    set previous_x [$right xMax]
  }
  report macros [expr {[llength $problems] == 0}] \
    [format "%d SRAMs in facing pairs, bank 0 west, pin channels %s um%s" [llength $srams] \
      [lsort -unique $channels] [expr {[llength $problems] ? ": [join $problems {, }]" : ""}]]
} else {
  report macros 1 "no macros at this level"
}

# ===========================================================================
# Keep-outs
# ===========================================================================

if {[llength $macros]} {
  set halo [setting macro_halo]
  set halo_units [expr {round($halo * $dbu)}]
  set intruders {}
  foreach macro $macros {
    set box [$macro getBBox]
    set lx [expr {[$box xMin] - $halo_units}]
    set ly [expr {[$box yMin] - $halo_units}]
    set ux [expr {[$box xMax] + $halo_units}]
    set uy [expr {[$box yMax] + $halo_units}]
    foreach inst $cells {
      if {![$inst isPlaced]} continue
      set cell [$inst getBBox]
      if {[$cell xMin] < $ux && [$cell xMax] > $lx && [$cell yMin] < $uy && [$cell yMax] > $ly} {
        lappend intruders [$inst getName]
      }
    }
  }
  report keepouts [expr {[llength $intruders] == 0}] \
    [format "%d cells inside the %.2f um halo of %d macros%s" [llength $intruders] $halo [llength $macros] \
      [expr {[llength $intruders] ? ": [join [lrange $intruders 0 4] {, }]" : ""}]]
} else {
  report keepouts 1 "no macros at this level"
}

# ===========================================================================
# Routing layers
# ===========================================================================

set top_layer    [$tech findLayer $target_top_layer($level)]
set supply_layer [$tech findLayer $target_supply_layer($level)]
set problems {}
set signal_layers [setting signal_layers]
set setting_top [lindex [split $signal_layers -] end]
if {$setting_top ne $target_top_layer($level)} {
  lappend problems "flow routes signals on $signal_layers"
}
set database_top [$block getMaxRoutingLayer]
if {$database_top <= 0} {
  lappend problems "no routing layers set in the database"
} elseif {$database_top > [$top_layer getRoutingLevel]} {
  lappend problems "database routes up to level $database_top"
}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set limit [expr {$supply ? $supply_layer : $top_layer}]
      if {[$layer getRoutingLevel] > [$limit getRoutingLevel]} {
        lappend problems "[$bterm getName] on [$layer getName]"
      }
      if {$supply && $level eq "iller_lane" && [$layer getName] ne $target_supply_layer($level)} {
        lappend problems "[$bterm getName] on [$layer getName], wanted $target_supply_layer($level)"
      }
    }
  }
}
report routing [expr {[llength $problems] == 0}] \
  [format "signals up to %s, supply up to %s, flow setting %s%s" $target_top_layer($level) \
    $target_supply_layer($level) $signal_layers [expr {[llength $problems] ? ": [join [lsort -unique $problems] {, }]" : ""}]]

# ===========================================================================
# Cross-die fabric on M7
# ===========================================================================

if {$level eq "iller_gpd"} {
  set fabric   [$tech findLayer M7]
  set stripes  [fabric_stripes $block $fabric]
  lassign [blocked_tracks $block $fabric $stripes] blocked track_count
  set fraction [expr {$track_count ? double($blocked) / $track_count : 0.0}]
  set regular  [stripes_regular $stripes]

  # Supply straps must leave the stripes free
  set overlaps 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $fabric} continue
        foreach stripe $stripes {
          if {[$wire xMin] < [lindex $stripe 1] && [$wire xMax] > [lindex $stripe 0]} {
            incr overlaps
          }
        }
      }
    }
  }
  report fabric [expr {abs($fraction - $fabric_fraction) <= $fabric_tolerance && $regular && [llength $stripes] >= 10 && $overlaps == 0}] \
    [format "%d of %d M7 tracks blocked (%.1f %%) in %d stripes, regular %s, %d supply shapes on them" \
      $blocked $track_count [expr {100 * $fraction}] [llength $stripes] [expr {$regular ? "yes" : "no"}] $overlaps]
} else {
  report fabric 1 "no fabric reservation at this level"
}

# ===========================================================================
# Scan
# ===========================================================================

# Reset synchronizers keep their asynchronous reset and stay off the chains
set plain {}
set scan_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[is_scan_flop $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
    lappend plain $inst
  }
}

# A chain is followed from its scan_in port through scan flops, lockup
# latches and partitions to the scan_out port that it reaches. Repair
# splits a flop's output into buffered branches, so the next chain load of
# a net is searched through every repeater below it.
proc chain_next {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {([is_scan_flop $master] && $pin eq "SI") || ([is_lockup $master] && $pin eq "D")} {
        lappend found [list cell $inst]
      } elseif {$master eq "iller_lane" && [string match scan_in* $pin]} {
        lappend found [list lane $iterm]
      } elseif {[is_repeater $master] && [output_net $inst] ne "NULL"} {
        lappend pending [output_net $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
  }
  return $found
}

proc trace_chain {bterm} {
  set net [$bterm getNet]
  set flops 0
  set lockups 0
  set lanes {}
  set seen 0
  while {$net ne "NULL" && [incr seen] < 100000} {
    set chained [chain_next $net]
    if {[llength $chained] != 1} {
      return [list error "[llength $chained] chain loads on net [$net getName]"]
    }
    lassign [lindex $chained 0] kind object
    switch $kind {
      port {
        return [list [$object getName] $flops $lockups $lanes]
      }
      lane {
        set inst [$object getInst]
        lappend lanes [$inst getName]
        regsub {scan_in} [[$object getMTerm] getName] scan_out out_pin
        set net [[$inst findITerm $out_pin] getNet]
      }
      cell {
        if {[is_lockup [[$object getMaster] getName]]} {
          incr lockups
        } else {
          incr flops
        }
        set net [output_net $object]
      }
    }
  }
  return [list error "chain ends without a scan_out port"]
}

# Until the chains are stitched, each SI pin reads its own flop's D net
set stitched 0
foreach inst $scan_flops {
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net ne "NULL" && $si_net ne [[$inst findITerm D] getNet]} {
    incr stitched
  }
}

report scan_swap [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
  [format "%d scan flops, %d plain flops other than reset synchronizers%s" [llength $scan_flops] [llength $plain] \
    [expr {[llength $plain] ? ": [join [lrange [lmap inst $plain {$inst getName}] 0 4] {, }]" : ""}]]

if {$stitched == 0} {
  report scan_chains 1 "not stitched yet, chain order not judged"
} else {
  set problems {}
  set chained_flops 0
  set chain_count 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    incr chain_count
    set result [trace_chain $bterm]
    if {[lindex $result 0] eq "error"} {
      lappend problems "[$bterm getName]: [lindex $result 1]"
      continue
    }
    lassign $result end flops lockups lanes
    regsub {scan_in} [$bterm getName] scan_out wanted
    if {$end ne $wanted} {
      lappend problems "[$bterm getName] ends at $end"
    }
    if {$lockups > 1} {
      lappend problems "[$bterm getName] has $lockups lockup latches"
    }
    incr chained_flops $flops
  }
  set expected [expr {$level eq "iller_gpd" ? 18 : 2}]
  if {$chain_count != $expected} {
    lappend problems "$chain_count chains, wanted $expected"
  }
  if {$chained_flops != [llength $scan_flops]} {
    lappend problems "$chained_flops of [llength $scan_flops] scan flops on chains"
  }
  report scan_chains [expr {[llength $problems] == 0}] \
    [format "%d chains, %d flops on them%s" $chain_count $chained_flops \
      [expr {[llength $problems] ? ": [join [lrange $problems 0 5] {, }]" : ""}]]
}

# ===========================================================================
# Verdict
# ===========================================================================

if {$failures} {
  puts "floorplan check of $level: $failures failed"
  exit 1
}
puts "floorplan check of $level: all passed"
exit 0
