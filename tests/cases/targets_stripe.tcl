# ===========================================================================
# targets_stripe.tcl  Top database with one M7 fabric stripe removed
# ===========================================================================

# Input for the target check's own test: the M7 reservation must fail on
# this database. INPUT and RESULT name the databases.
read_db $::env(INPUT)
set block [ord::get_db_block]
set fabric [[[ord::get_db] getTech] findLayer M7]

set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $fabric} {
    lappend stripes [list [$box xMin] $obstruction]
  }
}
set stripes [lsort -integer -index 0 $stripes]
set middle [lindex $stripes [expr {[llength $stripes] / 2}]]
odb::dbObstruction_destroy [lindex $middle 1]
puts "removed the stripe at x = [lindex $middle 0] of [llength $stripes]"

write_db $::env(RESULT)
