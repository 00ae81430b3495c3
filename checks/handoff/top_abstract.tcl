# ===========================================================================
# top_abstract.tcl  LEF abstract of a routed level
# ===========================================================================

read_db $::env(DATABASE)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set result $::env(RESULT)
write_abstract_lef -bloat_occupied_layers $result.tmp

# Fabric stripes open on M7
#
# The bloated abstract blocks all of M7, while the stripes kept for the
# chip's cross-die fabric are free by the floorplan's obstructions. The M7
# obstruction is therefore written again as the outline less those stripes.
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend stripes [list [$box xMin] [$box xMax]]
  }
}

if {[llength $stripes]} {
  set die    [$block getDieArea]
  set height [expr {double([$die yMax]) / $dbu}]
  set rects  {}
  set left   [$die xMin]
  foreach stripe [lsort -integer -index 0 $stripes] {
    lassign $stripe stripe_left stripe_right
    if {$stripe_left > $left} {
      lappend rects [format "     RECT  %.3f 0 %.3f %.3f ;" \
        [expr {double($left) / $dbu}] [expr {double($stripe_left) / $dbu}] $height]
    }
    set left [expr {max($left, $stripe_right)}]
  }
  if {$left < [$die xMax]} {
    lappend rects [format "     RECT  %.3f 0 %.3f %.3f ;" \
      [expr {double($left) / $dbu}] [expr {double([$die xMax]) / $dbu}] $height]
  }

  set handle [open $result.tmp]
  set text [read $handle]
  close $handle
  if {[regsub {(\n    LAYER M7 ;\n)     RECT [^\n]*\n} $text "\\1[join $rects "\n"]\n" text] != 1} {
    error "the abstract has no single M7 obstruction to open"
  }
  set handle [open $result.tmp w]
  puts -nonewline $handle $text
  close $handle
  puts "abstract: M7 open in [llength $stripes] fabric stripes"
}

file rename -force $result.tmp $result
