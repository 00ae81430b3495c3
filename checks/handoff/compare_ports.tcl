# ===========================================================================
# compare_ports.tcl  Port timing by the model against flat timing
# ===========================================================================

# Arguments: margin (ps), result, then pairs of flat and model tables.
# A Liberty arc holds one delay, which the model takes from the latest
# path, so the earliest arrival at an output is listed with its largest
# difference and not judged.
# A port that the constraints hold by an exception of its own (a bound or
# false path from or to the port) is listed and not compared, because a
# model keeps no exception and the integrator keeps the constraint.
set margin [lindex $argv 0]
set result [lindex $argv 1]
set pairs  [lrange $argv 2 end]

proc read_table {file_name} {
  if {![file exists $file_name]} {
    error "missing table $file_name"
  }
  set figures [dict create]
  set handle [open $file_name]
  foreach line [split [string trimright [read $handle] "\n"] "\n"] {
    set fields [split $line "\t"]
    if {[string match "#*" [lindex $fields 0]]} {
      continue
    }
    if {[lindex $fields 0] eq "excepted"} {
      dict set ::excepted [lindex $fields 1] 1
      continue
    }
    if {[llength $fields] != 3} {
      error "unreadable line in $file_name: $line"
    }
    dict set figures [lindex $fields 0] [lindex $fields 1] [lindex $fields 2]
  }
  close $handle
  if {![dict size $figures]} {
    error "$file_name holds no figures"
  }
  return $figures
}

set excepted    [dict create]
set early_worst 0.0
set early_port  ""
set format "%-24s %-16s %10s %10s %8s  %s"
set lines   {}
set faults  0
set compared 0
set worst   0.0
foreach {flat_file model_file} $pairs {
  set flat  [read_table $flat_file]
  set model [read_table $model_file]
  lappend lines "" "Flat [file tail $flat_file] against model [file tail $model_file]"
  lappend lines [format $format port figure "flat (ps)" "model" "diff" check]
  dict for {port figures} $flat {
    dict for {figure flat_value} $figures {
      if {![dict exists $model $port $figure]} {
        lappend lines [format $format $port $figure $flat_value "" "" "FAIL not in the model"]
        incr faults
        continue
      }
      set model_value [dict get $model $port $figure]
      if {[dict exists $excepted $port]} {
        continue
      }
      incr compared
      if {$flat_value eq "-" && $model_value eq "-"} {
        continue
      }
      if {$flat_value eq "-" || $model_value eq "-"} {
        lappend lines [format $format $port $figure $flat_value $model_value "" "FAIL timed on one side only"]
        incr faults
        continue
      }
      set difference [expr {$model_value - $flat_value}]
      if {$figure eq "early_arrival"} {
        if {$early_port eq "" || abs($difference) > abs($early_worst)} {
          set early_worst $difference
          set early_port  $port
        }
        continue
      }
      set worst [expr {max($worst, abs($difference))}]
      if {abs($difference) > $margin} {
        lappend lines [format $format $port $figure $flat_value $model_value [format %.1f $difference] FAIL]
        incr faults
      }
    }
  }
  dict for {port figures} $model {
    if {![dict exists $flat $port]} {
      lappend lines [format $format $port - - - "" "FAIL not in the flat design"]
      incr faults
    }
  }
}

if {$early_port ne ""} {
  lappend lines "" [format "Earliest output arrivals, not judged: the model's is up to %.1f ps from flat timing's (%s)" $early_worst $early_port]
}
if {[dict size $excepted]} {
  lappend lines "" "Ports held by an exception of their own, not compared: [join [lsort [dict keys $excepted]] {, }]"
}
if {$faults} {
  set verdict "FAIL model timing: $faults of $compared port figures differ from flat timing by more than $margin ps"
} else {
  set verdict "PASS model timing: $compared port figures within $margin ps of flat timing, largest difference [format %.1f $worst] ps"
}
set handle [open $result w]
puts $handle "Port timing by the model against flat timing (margin $margin ps)"
puts $handle "Required times at inputs and arrivals at outputs, in ps from the clock edge at its source."
puts $handle [join $lines "\n"]
puts $handle ""
puts $handle $verdict
close $handle
puts $verdict
if {$faults} {
  exit 1
}
