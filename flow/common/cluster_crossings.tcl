# ===========================================================================
# cluster_crossings.tcl  Gray registers placed beside their synchronizers
# ===========================================================================

# Each Gray register and the first synchronizer stage it feeds are moved to
# the centre of the register's bits. Detailed placement then legalizes them
# side by side, so that every bit takes a short wire of about the same
# length, and their clock arrivals come from neighbouring leaves.
set block [ord::get_db_block]

foreach {sources stages} $crossing_clusters {
  set source_insts {}
  set stage_insts  {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $sources $name]} {
      lappend source_insts $inst
    } elseif {[string match $stages $name]} {
      lappend stage_insts $inst
    }
  }
  if {[llength $source_insts] == 0 || [llength $stage_insts] == 0} {
    error "crossing $sources to $stages: [llength $source_insts] source and [llength $stage_insts] stage cells"
  }

  set x_sum 0.0
  set y_sum 0.0
  foreach inst $source_insts {
    set box [$inst getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {round($x_sum / [llength $source_insts])}]
  set y [expr {round($y_sum / [llength $source_insts])}]

  foreach inst [concat $source_insts $stage_insts] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts [format "Crossing %s: %d bits and %d stages at (%.2f, %.2f) um" $sources \
    [llength $source_insts] [llength $stage_insts] \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
