# ===========================================================================
# eco_reroute.tcl  Detailed route of an ECO database in a session of its own
# ===========================================================================
#
# An ECO stage whose routing stopped on a pin without access point
# (DRT-1231) removes every signal wire but the clock nets', keeps the
# guides and writes the database to INPUT (route_and_write in
# eco_common.tcl). This session routes the signal nets from those guides,
# as 5_route routes the global router's database, around the clock wires
# that 5_route laid, and writes RESULT. STAGE names the ECO stage, for its
# reports.

source [file join [file dirname [info script]] .. common setup.tcl]

set ::clock_tree_built 1
open_stage $::env(INPUT)

set drc_report [file join $report_dir $::env(STAGE)_drc.rpt]
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "ECO: detailed route in a new session, $violations violations"

write_stage $::env(RESULT)
if {$violations} {
  error "$::env(STAGE)'s detailed route left $violations violations, see [file tail $drc_report]"
}
