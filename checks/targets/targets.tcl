# ===========================================================================
# targets.tcl  Layout targets of one level on its final database
# ===========================================================================

# Run from the project root:
#   TARGET_LEVEL=iller_lane FLOORPLAN_DB=build/iller_lane/2_floorplan.odb \
#   FINAL_DB=build/iller_lane/6_final.odb \
#     openroad -no_init -exit checks/targets/targets.tcl

set level          $::env(TARGET_LEVEL)
set floorplan_path $::env(FLOORPLAN_DB)
set final_path     $::env(FINAL_DB)
set project_root   [file normalize [file join [file dirname [info script]] .. ..]]
set failures       0

source [file join $project_root flow check layout_measures.tcl]

proc report {target passed detail} {
  global failures level
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $level.$target $detail]
}

proc percent {value} {
  return [format "%.1f %%" [expr {100.0 * $value}]]
}

# ===========================================================================
# Targets
# ===========================================================================

# Rounding the outline to rows and sites moves the starting utilization by
# a few tenths of a point, and whole tracks keep the fabric share off an
# exact third, so both get a tolerance of one point.
set slvt_limit                      0.28
set starting_target(iller_lane)     0.58
set starting_target(iller_gpd)      0.52
set starting_tolerance              0.01
set channel_limit_um                10.0
set fabric_layer_name               M7
set fabric_share                    [expr {1.0 / 3.0}]
set fabric_tolerance                0.01

if {![info exists starting_target($level)]} {
  report level 0 "unknown level"
  exit 1
}

# ===========================================================================
# Databases
# ===========================================================================

foreach path [list $floorplan_path $final_path] {
  if {![file readable $path]} {
    report database 0 "$path cannot be read"
    exit 1
  }
}

# The floorplan goes into a database of its own, so both can be open
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_path
set floorplan [[$floorplan_db getChip] getBlock]

read_db $final_path
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

foreach database [list $floorplan $block] {
  if {[$database getName] ne $level} {
    report database 0 "[$database getName] is not $level"
    exit 1
  }
}

# ===========================================================================
# SLVT share
# ===========================================================================

# Logic cells are counted by the flavour at the end of the master name.
# Fill, decap, taps and end caps are left out: they carry no logic, and
# fill takes its flavour from the neighbours that it separates. Partitions
# and SRAMs are no cells of this level. The whole design's share is an
# average of the levels' shares, so it holds when both levels hold.
set flavors {L 0 R 0 SL 0 other 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    set flavor other
  }
  dict incr flavors $flavor
}
set cell_count [tcl::mathop::+ {*}[dict values $flavors]]
if {$cell_count == 0} {
  report slvt_share 0 "no logic cells in $final_path"
} else {
  set share [expr {double([dict get $flavors SL]) / $cell_count}]
  report slvt_share [expr {$share <= $slvt_limit}] \
    [format "%s of %d logic cells without fill, decap and taps (SLVT %d, LVT %d, RVT %d, other %d), limit %s" \
      [percent $share] $cell_count [dict get $flavors SL] [dict get $flavors L] [dict get $flavors R] \
      [dict get $flavors other] [percent $slvt_limit]]
}

# ===========================================================================
# Utilization
# ===========================================================================

# Both databases must come from one run, or the starting figure belongs to
# another outline
lassign [design_area $floorplan] starting_area starting_core
lassign [design_area $block] final_area final_core
set target $starting_target($level)
set low    [expr {$target - $starting_tolerance}]
set high   [expr {$target + $starting_tolerance}]
set starting [expr {$starting_area / $starting_core}]
set final    [expr {$final_area / $final_core}]
set detail [format "starting %s (%.0f of %.0f um2), allowed %s to %s, final %s (%.0f um2)" \
  [percent $starting] $starting_area $starting_core [percent $low] [percent $high] [percent $final] $final_area]
if {abs($starting_core - $final_core) > 0.01} {
  report database 0 [format "floorplan and final databases of different runs, cores %.1f and %.1f um2" $starting_core $final_core]
}
report utilization [expr {$starting >= $low && $starting <= $high}] $detail

if {$level ne "iller_gpd"} {
  puts "targets of $level: $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

# ===========================================================================
# Channels between partitions
# ===========================================================================

# The partitions stand in one row, so each channel is the gap between the
# east edge of one and the west edge of the next
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "iller_lane"} {
    lappend lanes [list [[$inst getBBox] xMin] $inst]
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
set problems {}
set widths {}
if {[llength $lanes] != 8} {
  lappend problems "[llength $lanes] partitions, wanted 8"
}
set previous ""
foreach inst $lanes {
  set box [$inst getBBox]
  if {$previous ne ""} {
    set previous_box [$previous getBBox]
    if {[$box yMin] != [$previous_box yMin]} {
      lappend problems "[$inst getName] not in the row of [$previous getName]"
    }
    set width [microns [expr {[$box xMin] - [$previous_box xMax]}]]
    lappend widths $width
    if {$width > $channel_limit_um || $width < 0} {
      lappend problems [format "%.2f um between %s and %s" $width [$previous getName] [$inst getName]]
    }
  }
  set previous $inst
}
set widest [tcl::mathfunc::max 0.0 {*}$widths]
report channels [expr {[llength $problems] == 0}] \
  [format "widest %.2f um of %d channels, limit %.1f um%s" $widest [llength $widths] $channel_limit_um \
    [expr {[llength $problems] ? ": [join $problems {, }]" : ""}]]

# ===========================================================================
# Cross-die fabric on M7
# ===========================================================================

set fabric  [$tech findLayer $fabric_layer_name]
set stripes [fabric_stripes $block $fabric]
lassign [blocked_tracks $block $fabric $stripes] blocked tracks
set fraction [expr {$tracks ? double($blocked) / $tracks : 0.0}]
set regular  [stripes_regular $stripes]

proc in_stripe {xmin xmax} {
  global stripes
  foreach stripe $stripes {
    if {$xmin < [lindex $stripe 1] && $xmax > [lindex $stripe 0]} {
      return 1
    }
  }
  return 0
}

# Routed wires of signal and clock nets on the fabric layer
set iterator    [odb::dbWirePathItr]
set path        [odb::dbWirePath]
set path_shape  [odb::dbWirePathShape]
set signal_hits {}
set fabric_wires 0
set routed_nets  0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia] || [$shape getTechLayer] ne $fabric} continue
      incr fabric_wires
      if {[in_stripe [$shape xMin] [$shape xMax]]} {
        lappend signal_hits [$net getName]
      }
    }
  }
}
set signal_hits [lsort -unique $signal_hits]

# Supply straps must leave the stripes free as well
set supply_hits 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $fabric} continue
      if {[in_stripe [$wire xMin] [$wire xMax]]} {
        incr supply_hits
      }
    }
  }
}

set problems {}
if {abs($fraction - $fabric_share) > $fabric_tolerance} {
  lappend problems [format "share %s, wanted %s within %s" [percent $fraction] [percent $fabric_share] [percent $fabric_tolerance]]
}
if {!$regular} {
  lappend problems "stripes not of one width and pitch"
}
if {$routed_nets == 0} {
  lappend problems "no routed signal nets, so the stripes cannot be searched for wires"
}
if {[llength $signal_hits]} {
  lappend problems "signal wires in stripes on [llength $signal_hits] nets ([join [lrange $signal_hits 0 4] {, }])"
}
if {$supply_hits} {
  lappend problems "$supply_hits supply shapes in stripes"
}
report m7_reservation [expr {[llength $problems] == 0}] \
  [format "%d of %d M7 tracks blocked (%s) in %d stripes, limit a third, %d routed nets with %d M7 shapes searched%s" \
    $blocked $tracks [percent $fraction] [llength $stripes] $routed_nets $fabric_wires \
    [expr {[llength $problems] ? ": [join $problems {, }]" : ""}]]

puts "targets of $level: $failures failed"
exit [expr {$failures ? 1 : 0}]
