# ===========================================================================
# flat_timing_long_wire.tcl  Parasitics with one net made long
# ===========================================================================

# Arguments: the SPEF read, the SPEF written, the driving pin as
# INSTANCE/PIN, and the factor on that net's resistance and capacitance
lassign $argv input result driver factor
regexp {^(.*)/([^/]+)$} $driver -> instance pin

set handle [open $input]
set lines [split [read $handle] "\n"]
close $handle

# SPEF escapes the instance name and may give it by number
set escaped [string map {. \\. \[ \\\[ \] \\\]} $instance]
set reference $escaped
foreach line $lines {
  if {[string match {\*D_NET *} $line]} {
    break
  }
  if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name] && $name eq $escaped} {
    set reference $index
    break
  }
}

# Find the net that the pin drives, then scale its total, its capacitances
# and its resistances
set net_start -1
set target -1
set index 0
foreach line $lines {
  if {[string match {\*D_NET *} $line]} {
    set net_start $index
  } elseif {$net_start >= 0 && [string match "\\*I $reference:$pin O *" $line]} {
    set target $net_start
    break
  }
  incr index
}
if {$target < 0} {
  error "no net driven by $driver in $input"
}

set section ""
for {set index $target} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {$line eq "*END"} {
    break
  }
  if {[regexp {^\*(CONN|CAP|RES)} $line -> section]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[string match {\*D_NET *} $line] || ($section in {CAP RES} && [llength $fields] >= 3)} {
    lset fields end [expr {[lindex $fields end] * $factor}]
    lset lines $index [join $fields " "]
  }
}

set handle [open $result w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts "$result: net driven by $driver scaled by $factor"
