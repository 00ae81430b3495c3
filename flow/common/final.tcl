# ===========================================================================
# final.tcl  Fill, final database, parasitics and final timing
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage $::env(INPUT)

set stem [file rootname $::env(RESULT)]

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ---------------------------------------------------------------------------
# Database, DEF and netlist
# ---------------------------------------------------------------------------

# Extraction drops the router's patches, so everything that carries the
# layout is written before it
write_db $::env(RESULT).tmp
write_def $stem.def

set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $physical_cells {
      if {[string match $pattern [$master getName]]} {
        lappend physical_masters [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical_masters $stem.v

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $stem.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stem.spef
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set stage 6_final
source [file join $flow_dir common report_timing.tcl]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $report_dir 6_final_electrical.txt]
report_cell_usage -file [file join $report_dir 6_final_cells.txt]

file rename -force $::env(RESULT).tmp $::env(RESULT)
