# ===========================================================================
# targets_slvt.tcl  Final database with its logic cells swapped to SLVT
# ===========================================================================

# Input for the target check's own test: the SLVT share must fail on this
# database. INPUT and RESULT name the databases.
read_db $::env(INPUT)
set block [ord::get_db_block]
set database [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin_name]} continue
  set twin [$database findMaster $twin_name]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "swapped $swapped cells to SLVT"

write_db $::env(RESULT)
