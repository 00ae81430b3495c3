# ===========================================================================
# moved_pin.tcl  Copy of a database with one pin moved
# ===========================================================================

# Bad input of the pin order check: the named port's pin is moved along
# its edge by the given distance (um)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set shift [expr {round($::env(DISTANCE_UM) * $dbu)}]

set pin [lindex [[$block findBTerm $::env(PORT)] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
lassign $corners x1 y1 x2 y2
odb::dbBox_create $pin $layer [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2

write_db $::env(RESULT)
