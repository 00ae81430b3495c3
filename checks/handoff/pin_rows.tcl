# ===========================================================================
# pin_rows.tcl  Edge, order, layer and position of each port
# ===========================================================================

# One row for each signal port, by edge and order: name, direction, edge,
# order, layer and the centre of its pin (um). The order counts from the west end of the
# north and south edges and from the south end of the west and east edges.
# A supply port has one row with edge "grid", its layer and its count of
# shapes in place of the order.
proc pin_rows {block} {
  set dbu  [$block getDbUnitsPerMicron]
  set die  [$block getDieArea]
  set rows {}
  set supplies {}
  set by_edge [dict create]

  foreach bterm [$block getBTerms] {
    set name      [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    set boxes {}
    foreach pin [$bterm getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
    if {![llength $boxes]} {
      error "port $name has no pin shape"
    }

    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
      lappend supplies [list $name $direction grid [llength $boxes] [join $layers ,] - -]
      continue
    }
    if {[llength $boxes] != 1} {
      error "port $name has [llength $boxes] pin shapes, not one"
    }

    set box   [lindex $boxes 0]
    set x     [expr {([$box xMin] + [$box xMax]) / 2}]
    set y     [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps  [list west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
                    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge  [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    set along [expr {$edge in {north south} ? $x : $y}]
    dict lappend by_edge $edge [list $along $name [$box getTechLayer] $x $y $direction]
  }

  foreach edge {north east south west} {
    if {![dict exists $by_edge $edge]} {
      continue
    }
    set pins [dict get $by_edge $edge]
    set order 0
    foreach pin [lsort -integer -index 0 [lsort -index 1 $pins]] {
      lassign $pin along name layer x y direction
      lappend rows [list $name $direction $edge $order [$layer getName] \
        [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
      incr order
    }
  }
  return [concat $rows [lsort -index 0 $supplies]]
}

set pin_format "%-18s %-9s %-6s %6s %-6s %10s %10s"
set pin_header [format $pin_format port direction edge order layer x_um y_um]
