# ===========================================================================
# timing_view.tcl  Liberty view and SPEF of one corner
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set corner   $::env(CORNER)
set suffix   [dict get {slow ss fast ff typical tt} $corner]
set final    [file join $build_dir 6_final]
set view_dir [file join $build_dir views]
file mkdir $view_dir

open_corner $final.odb $final.spef $corner 1

set view [file join $view_dir ${design}_$suffix]
write_timing_model -library_name ${design}_$suffix -cell_name $design $view.lib.tmp
file rename -force $view.lib.tmp $view.lib

# The kit has one set of extraction rules, so each corner's parasitics are
# those of the final extraction
file copy -force $final.spef $view.spef
