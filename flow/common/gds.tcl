# ===========================================================================
# gds.tcl  Final layout streamed to GDS by KLayout
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set stem [file rootname $::env(RESULT)]

# KLayout takes the format from the file's extension
set partial $stem.partial.gds

exec klayout -zz \
  -rd tech=$klayout_tech \
  -rd lefs=[join [concat [list $tech_lef] $cell_lefs $extra_lefs]] \
  -rd def_file=$stem.def \
  -rd cells=[join [concat $cell_gds $extra_gds]] \
  -rd empty=[join $empty_gds_cells] \
  -rd top=$design \
  -rd out=$partial \
  -r [file join $flow_dir common stream_gds.py] >@ stdout 2>@ stderr

file rename -force $partial $::env(RESULT)
