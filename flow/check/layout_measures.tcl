# ===========================================================================
# layout_measures.tcl  Utilization and fabric measures on a database
# ===========================================================================

# Fill, decap, taps and end caps carry no logic. The flow sizes the core
# before any of them exist, so utilization leaves them out.
proc is_physical {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isEndCap] || [$master isFiller]}]
}

proc master_area_um2 {block master} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  return [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}

# Area of the partitions, SRAMs and logic cells, and the core area, in um2
proc design_area {block} {
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical $master]} continue
    set area [expr {$area + [master_area_um2 $block $master]}]
  }
  set core [$block getCoreArea]
  return [list $area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]]
}

# ===========================================================================
# Cross-die fabric stripes
# ===========================================================================

# Obstructions on the fabric layer that run over the whole die height, as
# {xmin xmax} in database units from west to east
proc fabric_stripes {block layer} {
  set die [$block getDieArea]
  set stripes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
    lappend stripes [list [$box xMin] [$box xMax]]
  }
  return [lsort -integer -index 0 $stripes]
}

# Tracks of the layer whose centre line lies under a stripe: {blocked total}
proc blocked_tracks {block layer stripes} {
  set tracks [[$block findTrackGrid $layer] getGridX]
  set blocked 0
  set index 0
  foreach track $tracks {
    while {$index < [llength $stripes] && [lindex $stripes $index 1] < $track} {
      incr index
    }
    if {$index < [llength $stripes] && [lindex $stripes $index 0] <= $track} {
      incr blocked
    }
  }
  return [list $blocked [llength $tracks]]
}

# Stripes of one width at one pitch, the partial ones at the die edges aside
proc stripes_regular {stripes} {
  set widths {}
  set pitches {}
  set previous ""
  foreach stripe [lrange $stripes 1 end-1] {
    lappend widths [expr {[lindex $stripe 1] - [lindex $stripe 0]}]
    if {$previous ne ""} {
      lappend pitches [expr {[lindex $stripe 0] - $previous}]
    }
    set previous [lindex $stripe 0]
  }
  return [expr {[llength [lsort -unique $widths]] == 1 && [llength [lsort -unique $pitches]] == 1}]
}
