# ===========================================================================
# gray_report.tcl  Gray-crossing report from the corner tables
# ===========================================================================

# Arguments: the report to write, then every level's tables of both corners
lassign $argv result
set tables [lrange $argv 1 end]
set project_dir [file dirname [file dirname [file dirname [file normalize [info script]]]]]

# ===========================================================================
# Limits of the specification (ps)
# ===========================================================================

set delay_limit  450.0
set skew_limit   100.0
set corner_names {slow SS fast FF}

# ===========================================================================
# Corner tables
# ===========================================================================

# Entries by level, stage bus and corner, each {kind launch clocks stage
# delay term}, and the stage buses of each level
set entries    [dict create]
set crossings  [dict create]
set failures   {}
set notes      [dict create]
set partitions [dict create]
set seen       [dict create]

proc bus_of {name} {
  regsub {\[[0-9]+\]$} $name {} bus
  return $bus
}

foreach table $tables {
  if {![file exists $table]} {
    lappend failures "missing table $table"
    continue
  }
  set handle [open $table]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle

  set level  ""
  set corner ""
  foreach line $lines {
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
      "# level"      { set level [lindex $fields 1] }
      "# corner"     { set corner [lindex $fields 1] }
      "# partitions" { dict set partitions $level [lindex $fields 1] }
      "# note"       { dict lappend notes $level,$corner [lindex $fields 1] }
      default {
        lassign $fields kind launch launch_clock stage stage_clock delay term
        switch -- $kind {
          stage - other {
            dict lappend entries [list $level [bus_of $stage] $corner] \
              [list $kind $launch "$launch_clock > $stage_clock" $stage $delay $term]
            dict set crossings $level [bus_of $stage] 1
          }
          nostage {
            lappend failures "$level $corner: Gray register $launch reaches no synchronizer of another clock"
          }
          unsynchronized {
            lappend failures "$level $corner: Gray register $launch reaches $stage on $stage_clock, which is no first synchronizer stage"
          }
        }
      }
    }
  }
  if {$level eq "" || $corner eq ""} {
    lappend failures "$table has no level or corner line"
    continue
  }
  dict set seen $level $corner 1
}

dict for {level corners} $seen {
  foreach {corner code} $corner_names {
    if {![dict exists $corners $corner]} {
      lappend failures "$level: no table of the $corner corner"
    }
  }
}

# ===========================================================================
# Crossings named in the sign-off configurations
# ===========================================================================

# Every synchroniser crossing with a Gray-coded source must be in the
# report: a configuration's own names at its level, and a partition's names
# in each copy at the top.
set named [dict create]
foreach file_name [lsort [glob -nocomplain [file join $project_dir signoff *.toml]]] {
  set design [lindex [split [file tail $file_name] .] 0]
  set handle [open $file_name]
  set text [read $handle]
  close $handle

  set blocks {}
  set block ""
  set in_crossing 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\[\[?([A-Za-z_.]+)\]\]?\s*(#.*)?$} $line -> table]} {
      if {$in_crossing} {
        lappend blocks $block
      }
      set in_crossing [expr {$table eq "crossing"}]
      set block ""
    } elseif {$in_crossing} {
      append block $line "\n"
    }
  }
  if {$in_crossing} {
    lappend blocks $block
  }

  foreach block $blocks {
    if {![regexp {(?n)^\s*scheme\s*=\s*"synchroniser"} $block]} {
      continue
    }
    if {![regexp {(?:^|\n)\s*from\s*=\s*\[([^\]]*)\]} $block -> from_list]} {
      continue
    }
    foreach {quoted name} [regexp -all -inline {"([^"]*)"} $from_list] {
      if {[string match *gray_count_reg* $name] || [string match *_gray_reg* $name]} {
        dict lappend named $design $name
      }
    }
  }
}

proc bits_of {names} {
  set indices {}
  foreach name $names {
    if {[regexp {\[([0-9]+)\]$} $name -> index]} {
      lappend indices $index
    }
  }
  set bus [bus_of [lindex $names 0]]
  if {![llength $indices]} {
    return $bus
  }
  set indices [lsort -integer -unique $indices]
  set low  [lindex $indices 0]
  set high [lindex $indices end]
  if {$high - $low + 1 == [llength $indices]} {
    return "$bus\[$high:$low\]"
  }
  return "$bus\[[join [lsort -integer -decreasing $indices] ,]\]"
}

# ===========================================================================
# Figures by crossing
# ===========================================================================

set sections {}
set others   {}
set details  {}
set failed_crossings 0
dict for {level buses} $crossings {
  set rows {}
  set launch_buses {}
  dict for {stage_bus found} $buses {
    set figures {}
    set gray_bits {}
    set stage_bits {}
    set clocks ""
    set verdict PASS
    foreach {corner code} $corner_names {
      if {![dict exists $entries [list $level $stage_bus $corner]]} {
        lappend figures - -
        set verdict FAIL
        lappend failures "$level: $stage_bus has no figures at the $corner corner"
        continue
      }
      set worst ""
      set terms {}
      foreach entry [dict get $entries [list $level $stage_bus $corner]] {
        lassign $entry kind launch clocks stage delay term
        set worst [expr {$worst eq "" ? $delay : max($worst, $delay)}]
        lappend terms $term
        if {$kind eq "stage"} {
          lappend gray_bits $launch
        } else {
          dict set others "$launch > $stage" $level
        }
        lappend stage_bits $stage
        dict set details $level "$launch\t$stage" $corner $delay
      }
      set skew [expr {[tcl::mathfunc::max {*}$terms] - [tcl::mathfunc::min {*}$terms]}]
      if {$worst > $delay_limit || $skew > $skew_limit} {
        set verdict FAIL
      }
      lappend figures [format %.1f $worst] [format %.1f $skew]
    }
    if {$verdict eq "FAIL"} {
      incr failed_crossings
    }
    set launch_bus [bus_of [lindex $gray_bits 0]]
    lappend launch_buses $launch_bus
    lappend rows [list [bits_of [lsort -unique $gray_bits]] $clocks [bits_of [lsort -unique $stage_bits]] \
      [llength [lsort -unique $stage_bits]] {*}$figures $verdict]
  }

  # Named crossings of this level
  set expected {}
  if {[dict exists $named $level]} {
    lappend expected {*}[dict get $named $level]
  }
  if {[dict exists $partitions $level]} {
    foreach instance [dict get $partitions $level] {
      if {[dict exists $named iller_lane]} {
        foreach name [dict get $named iller_lane] {
          lappend expected $instance/$name
        }
      }
    }
  }
  foreach name $expected {
    if {[lsearch -glob $launch_buses $name] < 0} {
      lappend failures "$level: crossing $name of the sign-off configuration is not in the report"
    }
  }
  dict set sections $level [list [lsort -index 0 $rows] [llength $expected]]
}

if {![dict size $crossings]} {
  lappend failures "no Gray-coded crossing found"
}

# ===========================================================================
# Report
# ===========================================================================

set handle [open $result w]
puts $handle "Gray-coded crossings"
puts $handle ""
puts $handle "Each crossing is bounded to $delay_limit ps from the launching flip-flop to the"
puts $handle "first synchronizer flip-flop, with $skew_limit ps of skew between its bits, at the"
puts $handle "slow (SS) and fast (FF) corners. Delay is the data path alone, since the"
puts $handle "bound ignores clock latency. Skew is the spread over the bits of the late"
puts $handle "data arrival at the first stage, launch clock included, less that stage's"
puts $handle "late clock arrival."

set format "%-62s %-22s %-62s %4s %8s %8s %8s %8s  %s"
dict for {level section} $sections {
  lassign $section rows expected_count
  puts $handle ""
  puts $handle "Level $level"
  foreach {corner code} $corner_names {
    if {[dict exists $notes $level,$corner]} {
      puts $handle "  $corner: [join [dict get $notes $level,$corner] "\n    "]"
    }
  }
  puts $handle "  Crossings found: [llength $rows], named in the sign-off configurations: $expected_count"
  puts $handle ""
  puts $handle [format $format "launching register" clocks "first synchronizer stage" bits \
    "SS delay" "SS skew" "FF delay" "FF skew" check]
  foreach row $rows {
    puts $handle [format $format {*}$row]
  }
}

if {[dict size $others]} {
  puts $handle ""
  puts $handle "Bits launched by a register that is not named as a Gray register. Synthesis"
  puts $handle "merges a Gray bit with a register of equal value, such as the top bit of"
  puts $handle "the binary count:"
  dict for {pair level} $others {
    puts $handle "  $level: $pair"
  }
}

puts $handle ""
puts $handle "Bits (delay in ps):"
dict for {level pairs} $details {
  dict for {pair corners} $pairs {
    lassign [split $pair "\t"] launch stage
    puts $handle [format "  %-70s %-70s %8s %8s" $launch $stage \
      [expr {[dict exists $corners slow] ? [dict get $corners slow] : "-"}] \
      [expr {[dict exists $corners fast] ? [dict get $corners fast] : "-"}]]
  }
}

if {[llength $failures] || $failed_crossings} {
  set verdict "FAIL Gray crossings: $failed_crossings over a limit, [llength $failures] other faults"
} else {
  set verdict "PASS Gray crossings: every crossing within $delay_limit ps and $skew_limit ps at both corners"
}
puts $handle ""
foreach failure $failures {
  puts $handle "FAIL $failure"
  puts "FAIL $failure"
}
puts $handle $verdict
puts $verdict
close $handle

if {[llength $failures] || $failed_crossings} {
  exit 1
}
