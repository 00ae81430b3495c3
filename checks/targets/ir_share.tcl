# ===========================================================================
# ir_share.tcl  Static IR drop of both levels against their shares
# ===========================================================================

# Run from the project root with tclsh:
#   tclsh checks/targets/ir_share.tcl LANE_OUT LANE_DB TOP_OUT TOP_DB
# Each OUT is a sign-off output folder holding report.json, each DB the
# final database that the report must have been made from.

package require json

# The drops of the two levels add on the way from the bumps to a lane cell
set share(iller_lane) 0.5
set share(iller_gpd)  2.0
set total_limit       2.5
set failures          0

proc report {name passed detail} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

# Worst drop of each rail in percent, as a dict, or an error text
proc read_drops {level folder database} {
  set path [file join $folder report.json]
  if {![file readable $path]} {
    return -code error "no report at $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {[catch {json::json2dict $text} report]} {
    return -code error "$path is not JSON"
  }
  if {![dict exists $report top] || [dict get $report top] ne $level} {
    return -code error "$path is not a report of $level"
  }

  # A report of an older layout says nothing about this one
  if {![file readable $database]} {
    return -code error "$database cannot be read"
  }
  set actual [lindex [exec sha256sum $database] 0]
  if {![dict exists $report inputs] || $actual ni [dict values [dict get $report inputs]]} {
    return -code error "$path was made from another database than $database"
  }

  if {![dict exists $report checks ir status]} {
    return -code error "$path has no ir check"
  }
  set status [dict get $report checks ir status]
  if {$status ni {pass fail open}} {
    return -code error "ir check in $path did not run ($status)"
  }
  set drops {}
  foreach item [dict get $report checks ir items] {
    if {![regexp {^drop/(.+)$} [dict get $item name] -> rail]} continue
    if {![regexp {^([0-9.]+) %} [dict get $item text] -> value]} {
      return -code error "cannot read the drop of $rail in $path"
    }
    dict set drops $rail $value
  }
  if {[dict size $drops] == 0} {
    return -code error "no rail in the ir check of $path"
  }
  return $drops
}

proc rail_text {drops} {
  set parts {}
  foreach rail [lsort [dict keys $drops]] {
    lappend parts [format "%s %.2f %%" $rail [dict get $drops $rail]]
  }
  return [join $parts ", "]
}

# ===========================================================================
# Each level against its share
# ===========================================================================

if {$argc != 4} {
  puts stderr "usage: tclsh ir_share.tcl LANE_OUT LANE_DB TOP_OUT TOP_DB"
  exit 2
}
lassign $argv lane_folder lane_database top_folder top_database

set readable 1
foreach {level folder database} [list iller_lane $lane_folder $lane_database iller_gpd $top_folder $top_database] {
  if {[catch {read_drops $level $folder $database} drops]} {
    report $level.ir_share 0 "$drops, limit $share($level) %"
    set readable 0
    continue
  }
  set level_drops($level) $drops
  set worst [tcl::mathfunc::max {*}[dict values $drops]]
  report $level.ir_share [expr {$worst <= $share($level)}] "[rail_text $drops], limit $share($level) %"
}

# ===========================================================================
# Both levels together
# ===========================================================================

if {!$readable} {
  report iller_gpd.ir_total 0 "the drops of both levels are needed, limit $total_limit %"
  exit 1
}

set parts {}
set passed 1
set rails [lsort -unique [concat [dict keys $level_drops(iller_lane)] [dict keys $level_drops(iller_gpd)]]]
foreach rail $rails {
  if {![dict exists $level_drops(iller_lane) $rail] || ![dict exists $level_drops(iller_gpd) $rail]} {
    lappend parts "$rail not in both reports"
    set passed 0
    continue
  }
  set lane [dict get $level_drops(iller_lane) $rail]
  set top  [dict get $level_drops(iller_gpd) $rail]
  set sum  [expr {$lane + $top}]
  lappend parts [format "%s %.2f + %.2f = %.2f %%" $rail $lane $top $sum]
  if {$sum > $total_limit} {
    set passed 0
  }
}
report iller_gpd.ir_total $passed "[join $parts {, }], limit $total_limit %"

exit [expr {$failures ? 1 : 0}]
