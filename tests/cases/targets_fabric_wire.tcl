# ===========================================================================
# targets_fabric_wire.tcl  Top database with a signal wire in a stripe
# ===========================================================================

# Input for the target check's own test: the M7 reservation must fail on
# this database. One net's routing, if any, is replaced by an M7 wire that
# runs down the middle of a fabric stripe. INPUT and RESULT name the
# databases.
read_db $::env(INPUT)
set block [ord::get_db_block]
set fabric [[[ord::get_db] getTech] findLayer M7]
set die [$block getDieArea]

set stripe ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $fabric && [$box xMin] > [$die xMin]} {
    set stripe $box
    break
  }
}
set x [expr {([$stripe xMin] + [$stripe xMax]) / 2}]

set net [[$block findBTerm rep_valid] getNet]
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $fabric ROUTED
$encoder addPoint $x [expr {[$die yMin] + ([$die dy] / 4)}]
$encoder addPoint $x [expr {[$die yMin] + ([$die dy] / 2)}]
$encoder end
puts "net [$net getName] routed on M7 at x = $x"

write_db $::env(RESULT)
