# ===========================================================================
# clock.tcl  Lane, core and APB clock trees of the lane
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---------------------------------------------------------------------------
# Lane clock root at the pin
# ---------------------------------------------------------------------------

# The scan mux and the clock gate move next to the lane_rclk pin, so that
# the free and the gated branch both start there. The lane's insertion is
# then counted from one point, and the PHY inputs see the least of it.
set gate ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate $inst
  }
}
if {$gate eq ""} {
  error "clock: the lane clock gate is missing"
}

# The mux is the gate that drives the clock gate, with the gates in front
# of it that read input ports only
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set mux [driver_of [[$gate findITerm CLK] getNet]]
set root_cells [list $mux]
foreach iterm [$mux getITerms] {
  if {![$iterm isInputSignal]} continue
  set source [driver_of [$iterm getNet]]
  if {$source eq ""} continue
  set from_ports 1
  foreach input [$source getITerms] {
    if {[$input isInputSignal] && ([$input getNet] eq "NULL" || ![llength [[$input getNet] getBTerms]])} {
      set from_ports 0
    }
  }
  if {$from_ports} {
    lappend root_cells $source
  }
}
lappend root_cells $gate

# Synthesis left these as small RVT cells, which would set a slow edge for
# the whole tree. They take larger LVT sizes of the same function.
set stronger [list $mux [regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} [[$mux getMaster] getName] x2_ASAP7_75t_L] \
                   $gate ICGx4_ASAP7_75t_L]
foreach {inst master_name} $stronger {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock: no cell $master_name for [$inst getName]"
  }
  $inst swapMaster $master
}

set pin_box [[lindex [[$block findBTerm lane_rclk] getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set row     [expr {round($row_height * $dbu)}]
set y       [expr {[$core yMax] - $row}]
foreach inst $root_cells {
  $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  puts "Clock root: [$inst getName] ([[$inst getMaster] getName]) at the lane_rclk pin"
  set y [expr {$y - $row}]
}
detailed_placement

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

# Clock nets are estimated on M5, which is close to how they are routed.
# The platform's average wire has over twice its resistance.
set_wire_rc -clock -layer M5

# The builder's dummy loads are left out, so every cell of the tree drives
# registers
clock_tree_synthesis \
  -root_buf [lindex $clock_buffers end] \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -dont_use_dummy_load
repair_clock_nets
