# ===========================================================================
# manifest.tcl  Manifest of one level's hand-off views
# ===========================================================================

# Arguments: hand-off folder of the level, level, run and the record file,
# which has a line for each view: file, command and commit, tab-separated.
lassign $argv folder level run records

set handle [open $records]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle

set rows {}
foreach line $lines {
  lassign [split $line "\t"] name command commit
  set path [file join $folder $name]
  if {![file isfile $path]} {
    error "$name is listed but missing from $folder"
  }
  set sum [lindex [exec sha256sum $path] 0]
  lappend rows [list $name $sum $commit $command]
}

set listed [lmap row $rows {lindex $row 0}]
foreach path [glob -nocomplain -directory $folder -types f *] {
  set name [file tail $path]
  if {$name ni $listed && $name ne "manifest.txt"} {
    error "$name in $folder is not listed"
  }
}

set format "%-28s %-64s  %-14s  %s"
set handle [open [file join $folder manifest.txt.tmp] w]
puts $handle "Hand-off views of $level, run $run"
puts $handle ""
puts $handle [format $format file sha256 commit command]
foreach row [lsort -index 0 $rows] {
  puts $handle [format $format {*}$row]
}
close $handle
file rename -force [file join $folder manifest.txt.tmp] [file join $folder manifest.txt]
puts "manifest: [llength $rows] views of $level"
