# ===========================================================================
# liberty_groups.tcl  Groups of a Liberty file by brace counting
# ===========================================================================

proc read_text {file_name} {
  set handle [open $file_name]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {file_name text} {
  set handle [open $file_name.tmp w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $file_name.tmp $file_name
}

# Start and end (inclusive) of the first group at or after the given
# offset that opens with the given head
proc group_span {text head {offset 0}} {
  set start [string first "$head \{" $text $offset]
  if {$start < 0} {
    error "no group $head"
  }
  set depth 0
  set length [string length $text]
  for {set index [string first "\{" $text $start]} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [list $start $index]
        }
      }
    }
  }
  error "group $head does not end"
}
