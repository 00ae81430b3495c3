# ===========================================================================
# gray_crossings_renamed_sync.tcl  Netlist with one synchronizer stage renamed
# ===========================================================================

# Arguments: the netlist and SPEF read, the netlist and SPEF written, the
# instance and its new name. The SPEF follows the netlist, so that both
# still read together.
lassign $argv netlist_in spef_in netlist_out spef_out instance new_name

proc rewrite {input output old new} {
  set handle [open $input]
  set text [read $handle]
  close $handle
  set count [regsub -all -- [string map {\\ \\\\ . \\. [ \\[ ] \\] * \\* + \\+ ? \\? ( \\( ) \\) $ \\$ ^ \\^ | \\| \{ \\\{ \} \\\}} $old] $text [string map {\\ \\\\ & \\&} $new] text]
  if {!$count} {
    error "$old not found in $input"
  }
  set handle [open $output w]
  puts -nonewline $handle $text
  close $handle
  return $count
}

# Verilog writes the name as an escaped identifier, SPEF with each special
# character escaped
set netlist_count [rewrite $netlist_in $netlist_out "\\$instance " "\\$new_name "]
set spef_old [string map {. \\. [ \\[ ] \\]} $instance]
set spef_new [string map {. \\. [ \\[ ] \\]} $new_name]
set spef_count [rewrite $spef_in $spef_out $spef_old $spef_new]
puts "$instance renamed $new_name: $netlist_count places in the netlist, $spef_count in the SPEF"
