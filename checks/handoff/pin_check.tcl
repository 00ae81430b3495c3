# ===========================================================================
# pin_check.tcl  Pin order file against the database
# ===========================================================================

source [file join [file dirname [file normalize [info script]]] pin_rows.tcl]

read_db $::env(DATABASE)
set block [ord::get_db_block]

set expected [dict create]
foreach row [pin_rows $block] {
  dict set expected [lindex $row 0] $row
}

set listed [dict create]
set handle [open $::env(PIN_ORDER)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#|$)} $line] || [string match "port *" $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 7} {
    error "unreadable line in $::env(PIN_ORDER): $line"
  }
  dict set listed [lindex $fields 0] $fields
}
close $handle

# Every field must agree, positions to within half a nanometre
set faults {}
dict for {name row} $expected {
  if {![dict exists $listed $name]} {
    lappend faults "$name is in the database but not in the file"
    continue
  }
  set given [dict get $listed $name]
  foreach field {direction edge order layer x_um y_um} index {1 2 3 4 5 6} {
    set want [lindex $row $index]
    set have [lindex $given $index]
    if {$field in {x_um y_um} && $want ne "-" && [string is double -strict $have]} {
      set same [expr {abs($want - $have) < 0.0005}]
    } else {
      set same [expr {$want eq $have}]
    }
    if {!$same} {
      lappend faults "$name: $field is $want in the database and $have in the file"
    }
  }
}
dict for {name given} $listed {
  if {![dict exists $expected $name]} {
    lappend faults "$name is in the file but not in the database"
  }
}

foreach fault $faults {
  puts "FAIL pin order: $fault"
}
if {[llength $faults]} {
  puts "FAIL pin order of [$block getName]: [llength $faults] faults"
  exit 1
}
puts "PASS pin order of [$block getName]: [dict size $expected] ports agree with [file tail $::env(DATABASE)]"
