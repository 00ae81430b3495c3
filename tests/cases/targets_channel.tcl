# ===========================================================================
# targets_channel.tcl  Top database with the east partition moved east
# ===========================================================================

# Input for the target check's own test: the channel check must fail on
# this database. INPUT and RESULT name the databases.
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The last channel becomes 12 um wide
set west [$block findInst u_lane6]
set east [$block findInst u_lane7]
set x [expr {[[$west getBBox] xMax] + round(12.0 * $dbu)}]
$east setPlacementStatus PLACED
$east setLocation $x [[$east getBBox] yMin]
$east setPlacementStatus FIRM
puts "u_lane7 moved to x = [expr {double($x) / $dbu}] um"

write_db $::env(RESULT)
