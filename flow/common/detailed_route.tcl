# ===========================================================================
# detailed_route.tcl  Detailed route along the global guides
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage $::env(INPUT)

set drc_report [file join $report_dir 5_route_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

# The router's report lists each violation it could not clear
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "Detailed route: $violations violations"

set handle [open [file join $report_dir 5_route_summary.txt] w]
puts $handle "violations $violations"
close $handle
tee -file [file join $report_dir 5_route_summary.txt] -append -quiet {report_design_area}

write_stage $::env(RESULT)

if {$violations} {
  error "detailed route left $violations violations, see [file tail $drc_report]"
}
