# ===========================================================================
# targets_utilization.tcl  Floorplan with a tenth of its cells removed
# ===========================================================================

# Input for the target check's own test: the starting utilization must
# fail on this database. INPUT and RESULT name the databases.
read_db $::env(INPUT)
set block [ord::get_db_block]

set index 0
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[incr index] % 10 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed cells"

write_db $::env(RESULT)
