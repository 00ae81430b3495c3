# ===========================================================================
# pin_order.tcl  Pin order file of a routed level
# ===========================================================================

source [file join [file dirname [file normalize [info script]]] pin_rows.tcl]

read_db $::env(DATABASE)
set block [ord::get_db_block]

set rows [pin_rows $block]
set result $::env(RESULT)
set handle [open $result.tmp w]
puts $handle "# Pins of [$block getName] by edge, from [file tail $::env(DATABASE)]"
puts $handle "# Order counts from the west end of the north and south edges and from"
puts $handle "# the south end of the west and east edges. A supply port lists its layers"
puts $handle "# and its count of shapes."
puts $handle $pin_header
foreach row $rows {
  puts $handle [format $pin_format {*}$row]
}
close $handle
file rename -force $result.tmp $result
puts "pin order: [llength $rows] ports of [$block getName]"
