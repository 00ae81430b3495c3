# ===========================================================================
# top_model.tcl  Extracted timing model of one mode and corner
# ===========================================================================

# The model is written from the flat session of the top, in which every
# partition is linked by its netlist and parasitics. A top timed against
# the partition's functional view cannot show the partition's scan paths,
# which shift mode clocks through the partition's own mux. The constraints
# are read without set_driving_cell, which write_timing_model would count
# into every arc from a clock port.
source [file join [file dirname [file normalize [info script]]] .. flat_timing flat_session.tcl]

set result $::env(RESULT)
set suffix [dict get {slow ss fast ff typical tt} $corner]
write_timing_model -library_name ${level}_${suffix}_$mode -cell_name $level $result.tmp
file rename -force $result.tmp $result
