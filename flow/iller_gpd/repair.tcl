# ===========================================================================
# repair.tcl  Scan clock distribution and electrical repair of the top
# ===========================================================================

# ---------------------------------------------------------------------------
# Scan clock
# ---------------------------------------------------------------------------

# In shift mode scan_clk clocks every flip-flop of the top through the
# core and APB clock muxes, and the lane half of each partition through its
# scan_clk pin. In functional mode it is a quiet input, so the electrical
# repair buffered it as data: a string of small buffers 250 um long from
# the west-edge port along the partition row to the gates ahead of the
# muxes. They made the top's registers 0.24 ns later in shift mode than the
# wire needs (0.79 ns mean arrival at SS in run top-route-3), while the
# partitions' scan outputs, which the top's shift constraints time from
# that mean, leave the partitions 0.25 ns after their own pins; their hold
# missed by 91 ps at SS.
#
# The net is rebuilt as a chain of large buffers along the row, one beside
# each partition's scan_clk pin, each driving the next and its partition's
# pin, and a branch of its own to each gate. Both are kept from later
# repairs.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set scan_port [$block findBTerm scan_clk]
if {$scan_port eq "NULL"} {
  error "repair: no scan_clk port"
}
set port_loads [[$scan_port getNet] getITerms]
if {[llength $port_loads] != 1 || ![regexp {^BUF} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  error "repair: scan_clk does not enter through one port buffer"
}
set port_buffer [[lindex $port_loads 0] getInst]
set scan_root   [[$port_buffer findITerm Y] getNet]

# The sinks below the port buffer, through any buffers placed since
proc scan_clock_sinks {net} {
  upvar 1 buffers buffers
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend buffers $inst
      set sinks [concat $sinks [scan_clock_sinks [[$inst findITerm Y] getNet]]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc pin_centre {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set buffers {}
set scan_sinks [scan_clock_sinks $scan_root]
set partition_pins {}
set gate_pins {}
foreach iterm $scan_sinks {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins [concat [pin_centre $iterm] [list $iterm]]
  } else {
    lappend gate_pins $iterm
  }
}
set partition_pins [lsort -real -index 0 $partition_pins]
if {[llength $partition_pins] != 8 || [llength $gate_pins] == 0} {
  error "repair: scan_clk reaches [llength $partition_pins] partition pins and [llength $gate_pins] gates, expected 8 and some"
}

foreach iterm $scan_sinks {
  $iterm disconnect
}
foreach inst $buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "Scan clock: [llength $buffers] buffers removed, [llength $partition_pins] partition pins and [llength $gate_pins] gates"

set scan_buffer [lindex $clock_buffers end]
set previous $scan_root
set chain {}
set index 0
foreach entry $partition_pins {
  lassign $entry pin_x pin_y pin
  set inst [odb::dbInst_create $block [$db findMaster $scan_buffer] scan_clock_$index]
  set net  [odb::dbNet_create $block scan_clock_${index}_net]
  [$inst findITerm A] connect $previous
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($pin_x * $dbu) - [[$inst getMaster] getWidth] / 2}] [expr {round(($pin_y - 3.0) * $dbu)}]
  $inst setPlacementStatus PLACED
  $pin connect $net
  lappend chain [list $pin_x $net]
  set previous $net
  incr index
}

# The gates ahead of the muxes set the top's own arrival in shift mode, so
# each takes a branch of its own from the port buffer rather than the
# chain: repeaters of the largest size at most gate_reach apart on the
# straight way from the port buffer, the last beside the gate. Each gate
# takes its largest LVT size, since it drives the wire down to its mux. The
# gate itself stays open to repair, which buffers its other input.
set gate_reach  75.0
set gate_buffer BUFx16f_ASAP7_75t_L
set port_box    [$port_buffer getBBox]
set start_x     [expr {[$port_box xMax] / double($dbu)}]
set start_y     [expr {[$port_box yMin] / double($dbu)}]
set gate_index  0
foreach iterm $gate_pins {
  lassign [pin_centre $iterm] gate_x gate_y
  set span  [expr {abs($gate_x - $start_x) + abs($gate_y - $start_y)}]
  set steps [expr {max(1, int(ceil($span / $gate_reach)))}]
  set previous $scan_root
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set name  scan_clock_gate_${gate_index}_$step
    set inst  [odb::dbInst_create $block [$db findMaster $gate_buffer] $name]
    set net   [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $previous
    [$inst findITerm Y] connect $net
    set x [expr {$start_x + ($gate_x - $start_x) * $fraction}]
    set y [expr {$start_y + ($gate_y - $start_y) * $fraction}]
    $inst setLocation [expr {round($x * $dbu) - [[$inst getMaster] getWidth] / 2}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend chain [list $x $net]
    set previous $net
  }
  $iterm connect $previous
  set gate [$iterm getInst]
  set larger [regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} [[$gate getMaster] getName] x6_ASAP7_75t_L]
  if {[$db findMaster $larger] ne "NULL"} {
    $gate swapMaster [$db findMaster $larger]
  }
  puts [format "Scan clock: %s/%s (%s) on a branch of %d buffers over %.1f um" \
    [$gate getName] [[$iterm getMTerm] getName] [[$gate getMaster] getName] $steps $span]
  incr gate_index
}

foreach link $chain {
  set net [lindex $link 1]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
$scan_root setDoNotTouch 1

# The placement parasitics were estimated before the chain replaced the
# removed nets
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Slew and capacitance headroom
# ---------------------------------------------------------------------------

# Placement repair works to 80 % of the Liberty's slew and capacitance
# limits. Routing detours and the hold buffers added after placement took
# nets that this repair had left just inside the limits up to 47 % over
# them (writer data to the SRAM row, SRAM read data, SRAM row address).
set slew_margin 20
set cap_margin  20
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
