# ===========================================================================
# lane_abstract.tcl  Stand-in partition views from its own database
# ===========================================================================

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join $platform_dir liberty_suppressions.tcl]

set corner $::env(CORNER)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach library $corner_libs($corner) {
  read_liberty $library
}
read_db $::env(INPUT)

write_abstract_lef -bloat_occupied_layers $::env(RESULT).lef.tmp
file rename -force $::env(RESULT).lef.tmp $::env(RESULT).lef

# The view leaves the driving cell out, because the top's own drivers stand
# in front of every partition input. The line is dropped before reading.
set handle [open $::env(SDC)]
set constraints [read $handle]
close $handle
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
eval $constraints

source [file join $platform_dir setRC.tcl]
estimate_parasitics -placement
write_timing_model -library_name iller_lane_$corner -cell_name iller_lane $::env(RESULT)_$corner.lib.tmp
file rename -force $::env(RESULT)_$corner.lib.tmp $::env(RESULT)_$corner.lib
