# ===========================================================================
# abstract_view.tcl  LEF, netlist, constraints and pins for the level above
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set final    [file join $build_dir 6_final]
set view_dir [file join $build_dir views]
file mkdir $view_dir

read_views
read_db $final.odb

write_abstract_lef -bloat_occupied_layers [file join $view_dir $design.lef]
write_pin_view [file join $view_dir $design.pins]
file copy -force $final.v [file join $view_dir $design.v]

dict for {mode sdc} $mode_sdcs {
  file copy -force $sdc [file join $view_dir $design.$mode.sdc]
}
set pin_order [file join $flow_dir $level pin_order.txt]
if {[file exists $pin_order]} {
  file copy -force $pin_order [file join $view_dir $design.pin_order.txt]
}
