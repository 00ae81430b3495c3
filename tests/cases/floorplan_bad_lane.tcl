# ===========================================================================
# floorplan_bad_lane.tcl  Lane database with a PHY pin moved south
# ===========================================================================

# Input for the floorplan check's own test: the check must fail pin_sides
# on this database. INPUT and RESULT name the databases.
read_db $::env(INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set port [$block findBTerm lane_rclk]

foreach pin [$port getBPins] {
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x [expr {[$box xMin] + 0}]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]
}

write_db $::env(RESULT)
