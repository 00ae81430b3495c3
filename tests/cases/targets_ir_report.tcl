# ===========================================================================
# targets_ir_report.tcl  Sign-off report with chosen IR drops
# ===========================================================================

# Input for the target check's own test, run with tclsh:
#   tclsh targets_ir_report.tcl FOLDER LEVEL DATABASE RAIL PERCENT ...
# Writes FOLDER/report.json with only what the IR share check reads: the
# level, the database as an input, and the ir check's drop of each rail.
package require json::write

lassign $argv folder level database
set hash [lindex [exec sha256sum $database] 0]

set items {}
foreach {rail percent} [lrange $argv 3 end] {
  lappend items [json::write object \
    name [json::write string drop/$rail] \
    status [json::write string fail] \
    text [json::write string [format "%.5f %% (made for a test)" $percent]]]
}

file mkdir $folder
set handle [open [file join $folder report.json] w]
puts $handle [json::write object \
  top [json::write string $level] \
  inputs [json::write object $database [json::write string $hash]] \
  checks [json::write object ir [json::write object \
    status [json::write string fail] \
    items [json::write array {*}$items]]]]
close $handle
