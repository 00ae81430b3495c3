# ===========================================================================
# eco.tcl  Timing repair on the routed top
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]

set ::clock_tree_built 1
open_stage $::env(INPUT)
set block [ord::get_db_block]

# Extracted parasitics of the routed layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set spef [file join $build_dir 5_2_eco_input.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set stage 5_2_eco_unrepaired
source [file join $flow_dir common report_timing.tcl]

# ---------------------------------------------------------------------------
# Layout before the repair
# ---------------------------------------------------------------------------

# Each cell's master and place, and each net's pins
proc cell_state {inst} {
  set box [$inst getBBox]
  return [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

array set cells_before {}
foreach inst [$block getInsts] {
  set cells_before([$inst getName]) [cell_state $inst]
}
array set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set nets_before([$net getName]) [net_pins $net]
}

# ---------------------------------------------------------------------------
# Late leaves of the core tree
# ---------------------------------------------------------------------------

# Sign-off holds the registers on port paths within 5 % of the period
# (44.4 ps) of their mean clock arrival. The tree is balanced on estimated
# wires, and routing makes some leaves later than the estimate showed: in
# run top-route-3, nine leaves that one branch buffer reached across 25 to
# 70 um of the south edge held the replay port's output registers up to
# 64 ps after the mean at SS. With the extracted wires, each leaf whose
# registers arrive more than leaf_late after the mean of the top's
# registers at the slow corner takes its clock one buffer further up its
# branch, as the tree stage does on estimates. The registers' new arrival
# is estimated until the final extraction, since the moved pin has no
# extracted wire yet.
set leaf_late 30.0

proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "eco: no arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# The timer fills in every arrival only once a report asks for them
tee -variable eco_worst_slack -quiet {report_worst_slack -max}
set arrivals {}
set leaf_latest [dict create]
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in {fakeram_256x64 iller_lane}} continue
  set arrival [late_arrival $pin]
  lappend arrivals $arrival
  set leaf_name [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $leaf_latest $leaf_name] || [dict get $leaf_latest $leaf_name] < $arrival} {
    dict set leaf_latest $leaf_name $arrival
  }
}
set register_mean [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
puts [format "ECO: %d core registers, mean clock arrival %.1f ps, latest %.1f ps at the slow corner" \
  [llength $arrivals] $register_mean [tcl::mathfunc::max {*}$arrivals]]

set moved_leaves 0
dict for {leaf_name latest} $leaf_latest {
  if {$latest <= $register_mean + $leaf_late} continue
  set leaf_net [$block findNet $leaf_name]
  set leaf [$leaf_net getFirstDriverInst]
  if {$leaf eq "NULL" || ![regexp {^BUF} [[$leaf getMaster] getName]]} continue
  set input  [$leaf findITerm A]
  set parent [[$input getNet] getFirstDriverInst]
  if {$parent eq "NULL" || ![regexp {^BUF} [[$parent getMaster] getName]]} continue
  set upper [[$parent findITerm A] getNet]
  $input disconnect
  $input connect $upper
  incr moved_leaves
  puts [format "ECO: leaf %s at %.1f ps moves up from %s to %s" [$leaf getName] $latest [$parent getName] [$upper getName]]
}
puts "ECO: $moved_leaves late leaves moved up"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# The extracted layout leaves no estimate to allow for, so the margins are
# those that a fresh route of the whole design moved slack by (7 ps)
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10.0 -verbose
repair_timing -hold -setup_margin 10.0 -hold_margin 10.0 -verbose
global_connect

# Only new and resized cells move. The others are locked while the
# placement is legalized, and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cells_before($name)] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex $cells_before($name) 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------------------
# Route again
# ---------------------------------------------------------------------------

# Nets whose pins changed or whose cells moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cells_before($name)] && $cells_before($name) eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![info exists nets_before($name)] || $nets_before($name) ne [net_pins $net]} {
    dict set changed $name $net
  }
}
puts "ECO: [dict size $changed] nets changed"

# A repair that changed nothing leaves the routing as it is
if {[dict size $changed] == 0} {
  write_stage $::env(RESULT)
  return
}

# The router is run again on the whole design, from fresh guides. An
# incremental global route left the old guides of neighbouring nets short
# of their pins (6,324 pins not visited, then a crash of the detailed
# router in run top-route-3).
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file [file join $report_dir 5_2_eco_congestion.rpt]

set drc_report [file join $report_dir 5_2_eco_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "ECO: detailed route, $violations violations"

write_stage $::env(RESULT)

if {$violations} {
  error "the ECO's detailed route left $violations violations, see [file tail $drc_report]"
}
