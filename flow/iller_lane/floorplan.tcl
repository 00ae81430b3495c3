# ===========================================================================
# floorplan.tcl  Outline, pins, taps and power grid of the lane
# ===========================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Constant outputs
# ---------------------------------------------------------------------------

# Synthesis holds every constant output on one tie net, so seen from the top
# those ports are shorted together. Each port gets a tie cell of its own.
set shared_ties {}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] < 2} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend shared_ties [list $net $iterm]
    }
  }
}

set tie_count 0
foreach entry $shared_ties {
  lassign $entry net tie
  set master [[$tie getInst] getMaster]
  set output [[$tie getMTerm] getName]
  foreach port [lrange [$net getBTerms] 1 end] {
    set port_net [odb::dbNet_create $block "constant_$tie_count"]
    $port disconnect
    $port connect $port_net
    set port_tie [odb::dbInst_create $block $master "constant_tie_$tie_count"]
    [$port_tie findITerm $output] connect $port_net
    incr tie_count
  }
}
puts "Constant outputs: $tie_count tie cells added"

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Outline of the RTL freeze
set core_width  53.892
set core_height 66.420
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]

puts [format "Outline: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f %%" \
  $cell_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Pins sit on vertical tracks of the pin layer. The PHY pins are spread over
# the north edge, the others packed at the listed pitch on the south edge.
set pin_track_offset 0.012
set pin_track_pitch  0.048
set pin_pitch        {west 0.192 east 0.192 centre 0.384}
set pin_end_margin   2.0

proc on_track {x} {
  global pin_track_offset pin_track_pitch
  return [expr {$pin_track_offset + round(($x - $pin_track_offset) / $pin_track_pitch) * $pin_track_pitch}]
}

set groups {}
set handle [open [file join $flow_dir $level pin_order.txt]]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line edge group pin
  dict lappend groups "$edge $group" $pin
}
close $handle

set listed {}
dict for {key pins} $groups {
  lassign $key edge group
  set count [llength $pins]
  switch $group {
    spread {
      set pitch [expr {($die_width - 2 * $pin_end_margin) / $count}]
      set first [expr {$pin_end_margin + $pitch / 2}]
    }
    west {
      set pitch [dict get $pin_pitch west]
      set first $pin_end_margin
    }
    east {
      set pitch [dict get $pin_pitch east]
      set first [expr {$die_width - $pin_end_margin - ($count - 1) * $pitch}]
    }
    centre {
      set pitch [dict get $pin_pitch centre]
      set first [expr {[on_track [expr {$die_width / 2}]] - ($count / 2) * $pitch}]
    }
  }
  set y [expr {$edge eq "north" ? $die_height - $pin_depth / 2 : $pin_depth / 2}]
  set index 0
  foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
      error "pin order names $pin, which the netlist does not have"
    }
    set x [on_track [expr {$first + $index * $pitch}]]
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] \
      -pin_size [list 0.024 $pin_depth] -placed_status
    lappend listed $pin
    incr index
  }
  puts [format "Pins: %-6s %-6s %3d from x %.3f to %.3f um" $edge $group $count \
    [on_track $first] [on_track [expr {$first + ($count - 1) * $pitch}]]]
}

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    error "port [$bterm getName] is missing from the pin order"
  }
}

# Two pins closer than the pitch of their layer overlap
foreach edge {north south} {
  set positions {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      if {($edge eq "north") != ([$box yMax] > $die_height * $dbu / 2)} continue
      lappend positions [list [$box xMin] [$bterm getName]]
    }
  }
  set previous {}
  foreach entry [lsort -integer -index 0 $positions] {
    if {$previous ne "" && [lindex $entry 0] - [lindex $previous 0] < $pin_track_pitch * $dbu} {
      error "pins [lindex $previous 1] and [lindex $entry 1] overlap on the $edge edge"
    }
    set previous $entry
  }
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# Rails on M1 and M2 follow the rows. M5 and M6 straps share the 5.4 um
# pitch of twenty rows, and the M6 straps are the partition's supply pins,
# which the top joins from M7.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name lane -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
pdngen

# ---------------------------------------------------------------------------
# Pin view
# ---------------------------------------------------------------------------

set view_dir [file join $build_dir views]
file mkdir $view_dir
write_pin_view [file join $view_dir $design.pins]
