# ===========================================================================
# views_check.tcl  Liberty and LEF of a level read in OpenROAD
# ===========================================================================

source [file join [file dirname [file normalize [info script]]] .. .. flow common platform.tcl]

# Environment: the level's name, its LEF, its Liberty files and its pin
# order file. Every Liberty file and the LEF must read without an error
# and hold the cell with exactly the ports of the pin order file, and the
# LEF must leave the fabric's third of M7 free.
set design    $::env(VIEW_LEVEL)
set lef_file  $::env(VIEW_LEF)
set libraries $::env(VIEW_LIBS)

set ports {}
set handle [open $::env(VIEW_PIN_ORDER)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#|$)} $line] || [string match "port *" $line]} {
    continue
  }
  lappend ports [lindex $line 0]
}
close $handle
set ports [lsort $ports]

set faults {}
proc compare {what found} {
  global ports faults
  set found [lsort $found]
  set missing [lmap port $ports {expr {$port in $found ? [continue] : $port}}]
  set extra   [lmap port $found {expr {$port in $ports ? [continue] : $port}}]
  if {[llength $missing]} {
    lappend faults "$what lacks [llength $missing] ports: [lrange $missing 0 9]"
  }
  if {[llength $extra]} {
    lappend faults "$what has [llength $extra] ports that the pin order lacks: [lrange $extra 0 9]"
  }
  puts "$what: [llength $found] ports"
}

# ===========================================================================
# LEF
# ===========================================================================

read_lef $tech_lef
read_lef $lef_file
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  lappend faults "[file tail $lef_file] defines no macro $design"
} else {
  compare [file tail $lef_file] [lmap mterm [$master getMTerms] {$mterm getName}]
  if {[$master getWidth] <= 0 || [$master getHeight] <= 0} {
    lappend faults "[file tail $lef_file] gives $design no size"
  }

  # A third of M7 stays free for the chip's cross-die fabric. The
  # obstructions of one layer do not overlap in an abstract.
  set blocked 0.0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M7"} {
      set blocked [expr {$blocked + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    }
  }
  set free [expr {1.0 - $blocked / (double([$master getWidth]) * [$master getHeight])}]
  puts [format "[file tail $lef_file]: %.1f %% of M7 free" [expr {100.0 * $free}]]
  if {$free < 1.0 / 3.0} {
    lappend faults [format "[file tail $lef_file] leaves %.1f %% of M7 free, less than the fabric's third" [expr {100.0 * $free}]]
  }
}

# ===========================================================================
# Liberty
# ===========================================================================

# Bus ports are counted by their bits
foreach library $libraries {
  set handle [open $library]
  set first_line [gets $handle]
  close $handle
  if {![regexp {^library \(([^)]+)\)} $first_line -> library_name]} {
    lappend faults "[file tail $library] does not begin with a library group"
    continue
  }
  read_liberty $library
  set liberty [sta::find_liberty $library_name]
  if {$liberty eq "NULL"} {
    lappend faults "[file tail $library] gave no library $library_name"
    continue
  }
  set cell [$liberty find_liberty_cell $design]
  if {$cell eq "NULL"} {
    lappend faults "[file tail $library] holds no cell $design"
    continue
  }
  set names {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set bits [$port member_iterator]
      while {[$bits has_next]} {
        lappend names [[$bits next] bus_name]
      }
      $bits finish
    } else {
      lappend names [$port bus_name]
    }
  }
  $iterator finish
  compare [file tail $library] $names
}

foreach fault $faults {
  puts "FAIL views: $fault"
}
if {[llength $faults]} {
  puts "FAIL views of $design: [llength $faults] faults"
  exit 1
}
puts "PASS views of $design: [file tail $lef_file] and [llength $libraries] Liberty files read, ports agree with the pin order"
