# ===========================================================================
# floorplan.tcl  Outline, macro rows, ports and power grid of the top
# ===========================================================================

set block    [ord::get_db_block]
set tech     [[ord::get_db] getTech]
set dbu      [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc database_units {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Instances of a master in the order of the indices in their names
proc instances_in_order {master_name} {
  global block
  set keyed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set name [$inst getName]
    lappend keyed [list [regexp -all -inline {[0-9]+} $name] $name $inst]
  }
  set ordered {}
  foreach entry [lsort -command compare_indices $keyed] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc compare_indices {left right} {
  foreach a [lindex $left 0] b [lindex $right 0] {
    if {$a eq ""} { return -1 }
    if {$b eq ""} { return 1 }
    if {$a != $b} { return [expr {$a < $b ? -1 : 1}] }
  }
  return [string compare [lindex $left 1] [lindex $right 1]]
}

# ===========================================================================
# Sizes
# ===========================================================================

set lanes        [instances_in_order iller_lane]
set srams        [instances_in_order fakeram_256x64]
if {[llength $lanes] != 8 || [llength $srams] != 16} {
  error "floorplan: found [llength $lanes] partitions and [llength $srams] SRAMs, expected 8 and 16"
}

set lane_master  [[lindex $lanes 0] getMaster]
set sram_master  [[lindex $srams 0] getMaster]
set lane_width   [microns [$lane_master getWidth]]
set lane_height  [microns [$lane_master getHeight]]
set sram_width   [microns [$sram_master getWidth]]
set sram_height  [microns [$sram_master getHeight]]

set top_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set top_cell_area [expr {$top_cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set macro_area   [expr {8 * $lane_width * $lane_height + 16 * $sram_width * $sram_height}]

# Positions of macros and ports stay on a grid common to the site, the
# track pitches of M3 to M5 and the rows, so every pin lands on a track.
set site_grid    0.432
set row_grid     2.16

# The core keeps the size reached at the RTL freeze, so a change of cell
# area moves the utilization and never the outline.
set core_width   516.672
set core_height  172.800
set utilization  [expr {($macro_area + $top_cell_area) / ($core_width * $core_height)}]

# The partitions spread over the core width, which sets the channels
set lane_pitch   [expr {$lane_width + ($core_width - 8 * $lane_width) / 7.0}]
set lane_pitch   [expr {min(max($lane_pitch, $lane_width + $lane_channel_min), $lane_width + $lane_channel_max)}]
set lane_pitch   [snap_down $lane_pitch $site_grid]
set lane_row     [expr {7 * $lane_pitch + $lane_width}]
if {$lane_row > $core_width} {
  error [format "floorplan: the partition row needs %.2f um of the core's %.2f um" $lane_row $core_width]
}

puts [format "floorplan: partitions %.2f x %.2f um, SRAMs %.2f x %.2f um, top cells %.0f um2" \
  $lane_width $lane_height $sram_width $sram_height $top_cell_area]
puts [format "floorplan: core %.2f x %.2f um (aspect %.2f), partition channel %.2f um" \
  $core_width $core_height [expr {$core_width / $core_height}] [expr {$lane_pitch - $lane_width}]]
puts [format "floorplan: utilization %.2f %% of partitions, SRAMs and top cells over the core, target %.0f %%" \
  [expr {100 * $utilization}] [expr {100 * $core_utilization}]]

# ===========================================================================
# Outline and rows
# ===========================================================================

set core_margin  [snap_up $core_margin $row_grid]
set core_lx      $core_margin
set core_ly      $core_margin
set core_ux      [expr {$core_lx + $core_width}]
set core_uy      [expr {$core_ly + $core_height}]
set die_ux       [expr {$core_ux + $core_margin}]
set die_uy       [expr {$core_uy + $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site      $site_name
source [file join $platform_dir openRoad make_tracks.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ===========================================================================
# Partition row
# ===========================================================================

# Lane 0 at the west, PHY pins north, flush with the north core edge
set lane_lx      [snap_down [expr {($core_lx + $core_ux - $lane_row) / 2.0}] $site_grid]
set lane_ly      [snap_down [expr {$core_uy - $lane_height}] 0.192]
set index 0
foreach inst $lanes {
  $inst setOrient R0
  $inst setLocation [database_units [expr {$lane_lx + $index * $lane_pitch}]] [database_units $lane_ly]
  $inst setPlacementStatus FIRM
  incr index
}

# ===========================================================================
# SRAM row
# ===========================================================================

# Each pair is a mirrored macro, the pin channel and an upright macro, so
# both pin edges face the channel. Pairs sit back to back, four on each
# side of the middle gap that takes the clock entry and the output buffer.
set sram_step    [snap_up $sram_width $site_grid]
set pair_width   [expr {2 * $sram_step + [snap_up $sram_pin_channel $site_grid]}]
set middle_gap   [snap_up $sram_middle_gap $site_grid]
set sram_row     [expr {8 * $pair_width + $middle_gap}]
set core_middle  [expr {($core_lx + $core_ux) / 2.0}]
set sram_lx      [snap_down [expr {$core_middle - $sram_row / 2.0}] $site_grid]
set sram_ly      $core_ly

set pair 0
foreach {mirrored upright} $srams {
  set pair_lx [expr {$sram_lx + $pair * $pair_width + ($pair >= 4 ? $middle_gap : 0.0)}]
  $mirrored setOrient MY
  $mirrored setLocation [database_units [expr {$pair_lx + $sram_step - $sram_width}]] [database_units $sram_ly]
  $mirrored setPlacementStatus FIRM
  $upright setOrient R0
  $upright setLocation [database_units [expr {$pair_lx + $pair_width - $sram_step}]] [database_units $sram_ly]
  $upright setPlacementStatus FIRM
  incr pair
}

# ===========================================================================
# Rows, taps and keep-outs
# ===========================================================================

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# The channels between partitions carry wires only. Their rows go, with
# their taps, because a row there lies between two partition grids and
# reaches no strap whenever the snapped pitch leaves the channel narrower
# than the strap pitch (PDN-0179).
set channel_rows {}
for {set index 0} {$index < 7} {incr index} {
  set channel_lx [database_units [expr {$lane_lx + $index * $lane_pitch + $lane_width}]]
  set channel_ux [database_units [expr {$lane_lx + ($index + 1) * $lane_pitch}]]
  set channel_ly [database_units [expr {$lane_ly - $macro_halo - 0.01}]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $channel_lx && [$box xMax] <= $channel_ux && [$box yMin] >= $channel_ly} {
      dict lappend channel_rows [$box yMin] [list [$box xMin] [$box xMax] $row]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_cell} continue
  set cell [$inst getBBox]
  if {![dict exists $channel_rows [$cell yMin]]} continue
  foreach entry [dict get $channel_rows [$cell yMin]] {
    lassign $entry row_lx row_ux
    if {[$cell xMin] >= $row_lx && [$cell xMax] <= $row_ux} {
      odb::dbInst_destroy $inst
      break
    }
  }
}
set removed 0
dict for {y entries} $channel_rows {
  foreach entry $entries {
    odb::dbRow_destroy [lindex $entry 2]
    incr removed
  }
}
puts "floorplan: $removed rows removed from the partition channels"

# ===========================================================================
# Cross-die fabric on M7
# ===========================================================================

# One third of the M7 tracks is kept for the chip's fabric, in stripes of
# fabric_blocked tracks every fabric_period tracks over the whole outline.
set fabric       [$tech findLayer $fabric_layer]
set fabric_pitch [microns [$fabric getPitchX]]
set fabric_first [microns [$fabric getOffsetX]]
set die_width    [expr {$die_ux}]
for {set track 0} {$fabric_first + $track * $fabric_pitch < $die_width} {incr track $fabric_period} {
  set stripe_lx [expr {max(0.0, $fabric_first + ($track - 0.5) * $fabric_pitch)}]
  set stripe_ux [expr {min($die_width, $fabric_first + ($track + $fabric_blocked - 0.5) * $fabric_pitch)}]
  odb::dbObstruction_create $block $fabric [database_units $stripe_lx] 0 [database_units $stripe_ux] [database_units $die_uy]
}

# ===========================================================================
# Ports
# ===========================================================================

# Each lane port sits on the die edge straight above the partition pin that
# it drives, on the same track.
# A pin is deep enough to meet the layer's minimum area, as place_pins makes
# them, on a 4 nm step
set pin_layer    [$tech findLayer $pin_layer_vertical]
set pin_depth    [expr {max(2 * [microns [$pin_layer getWidth]], \
  ceil([$pin_layer getArea] / [microns [$pin_layer getWidth]] / 0.004 - 1e-6) * 0.004)}]
foreach inst $lanes {
  set lane_uy [microns [[$inst getBBox] yMax]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} continue
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set pin_box [$iterm getBBox]
    set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [microns [$pin_box yMax]]
    if {abs($y - $lane_uy) > 0.5} continue
    set layer [[$shape getTechLayer] getName]
    if {[[$tech findLayer $layer] getDirection] ne "VERTICAL"} {
      set layer $pin_layer_vertical
    }
    set width [microns [[$tech findLayer $layer] getWidth]]
    place_pin -pin_name [[lindex [$net getBTerms] 0] getName] -layer $layer \
      -location [list $x [expr {$die_uy - $pin_depth / 2.0}]] -pin_size [list $width $pin_depth]
  }
}

# core_clk at the middle of the south edge, on the routing track nearest the
# centre. The track grid, not the layer's offset, gives the track positions.
set clock_track  ""
foreach track [[$block findTrackGrid $pin_layer] getGridX] {
  if {$clock_track eq "" || abs([microns $track] - $core_middle) < abs($clock_track - $core_middle)} {
    set clock_track [microns $track]
  }
}
place_pin -pin_name core_clk -layer $pin_layer_vertical \
  -location [list $clock_track [expr {$pin_depth / 2.0}]] \
  -pin_size [list [microns [$pin_layer getWidth]] $pin_depth]

set south_lx     [expr {$core_middle - $south_pin_window / 2.0}]
set south_ux     [expr {$core_middle + $south_pin_window / 2.0}]
set_io_pin_constraint -pin_names [get_ports {rep_* loc_* crd_*}] -region bottom:$south_lx-$south_ux
set_io_pin_constraint -pin_names [get_ports {apb_* core_rst_n scan_*}] -region left:*
place_pins \
  -hor_layers        $pin_layer_horizontal \
  -ver_layers        $pin_layer_vertical \
  -corner_avoidance  [expr {2 * $core_margin}] \
  -min_distance      2 \
  -min_distance_in_tracks

# ===========================================================================
# Clock roots
# ===========================================================================

# The scan mux of each clock stands at its pin, so the core tree starts at
# the middle of the south edge and the APB tree at the west edge, as the
# shift-mode timing of mixed chains assumes. A mux goes in the first free
# sites of the row nearest its pin.
proc place_beside_pin {inst x y} {
  global block site_width
  set row_found ""
  set distance_best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [microns [$box xMin]] || $x > [microns [$box xMax]]} continue
    set distance [expr {abs([microns [$box yMin]] - $y)}]
    if {$distance_best eq "" || $distance < $distance_best} {
      set distance_best $distance
      set row_found $row
    }
  }
  set row_box [$row_found getBBox]
  set width   [[$inst getMaster] getWidth]
  set step    [database_units $site_width]
  set origin  [$row_box xMin]
  set left    [expr {$origin + (([database_units $x] - $origin) / $step) * $step}]
  set bottom  [$row_box yMin]
  $inst setOrient [$row_found getOrient]
  foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set lx [expr {$left + $shift * $step}]
    set free 1
    foreach other [$block getInsts] {
      if {$other eq $inst || ![$other isPlaced]} continue
      set box [$other getBBox]
      if {[$box xMin] < $lx + $width && [$box xMax] > $lx && [$box yMin] <= $bottom && [$box yMax] > $bottom} {
        set free 0
        break
      }
    }
    if {$free} {
      $inst setLocation $lx $bottom
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "floorplan: no free site beside the pin for [$inst getName]"
}

foreach {port side} {core_clk south apb_clk west} {
  set loads   {}
  set latches {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match scan_lockup_* [[$iterm getInst] getName]]} {
      lappend latches $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "floorplan: $port drives [llength $loads] pins, expected its scan mux alone"
  }

  # Until the chains are stitched, each lockup latch takes the clock after
  # the mux, so that it is clocked in both modes
  foreach output [[[lindex $loads 0] getInst] getITerms] {
    if {[$output isOutputSignal]} {
      set root_net [$output getNet]
    }
  }
  foreach iterm $latches {
    $iterm disconnect
    $iterm connect $root_net
  }
  set pin_box [[$block findBTerm $port] getBBox]
  set pin_x   [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y   [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  if {$side eq "south"} {
    place_beside_pin [[lindex $loads 0] getInst] $pin_x $core_ly
  } else {
    place_beside_pin [[lindex $loads 0] getInst] [expr {$core_lx + 2.0}] $pin_y
  }
}

# ===========================================================================
# Power grid
# ===========================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps sit in the middle of every free stretch between fabric
# stripes, so they take none of the fabric's tracks. The SRAM row draws
# about 9 W/mm2. With a pair in only every other stretch its static drop
# rose from 1.37 % to 1.84 % of VDD, against the top's share of 2.0 %.
set strap_m7_width    0.544
set strap_m7_spacing  1.6
set strap_m7_pitch    [expr {$fabric_period * $fabric_pitch}]
set free_middle       [expr {$fabric_first + ($fabric_blocked + ($fabric_period - $fabric_blocked) / 2.0 - 0.5) * $fabric_pitch}]
set strap_m7_offset   [expr {$free_middle - $strap_m7_spacing / 2.0 - $strap_m7_width - $core_lx}]

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
  -pitch $strap_m7_pitch -offset $strap_m7_offset
# M8 and M9 carry no signals, so their pairs stand twice as close as the
# bumps. A bump's current then spreads over the SRAM row in half the M9
# length, where most of the drop used to lie.
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias from M6 to M7 at their default pitch stand 34 nm apart against the
# deck's 45, and those from M8 to M9 break the GDS grid, so both get a
# wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins on M4 reach the M5 straps that cross the macro
define_pdn_grid -name sram -macro -cells [$sram_master getName] -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# Partition supply pins on M6 reach the M7 straps that cross the partition
define_pdn_grid -name lane -macro -cells [$lane_master getName] -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
