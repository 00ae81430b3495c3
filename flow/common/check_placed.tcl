# ===========================================================================
# check_placed.tcl  Constraint, macro and supply checks of a placement
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set mode $::env(MODE)
set lines {}
set failed 0

proc result {name ok detail} {
  global lines failed
  lappend lines [format "%-4s  %-22s  %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    set failed 1
  }
}

# A constraint that matches nothing stops open_stage with the reader's
# warnings, so the report then holds that line only.
if {[catch {open_stage $::env(INPUT) [dict get $mode_sdcs $mode]} message]} {
  result constraints 0 $message
} else {
  result constraints 1 "[file tail [dict get $mode_sdcs $mode]] read without warnings"

  # -------------------------------------------------------------------------
  # Timing setup
  # -------------------------------------------------------------------------

  # OpenSTA passes no edge through an ICG cell whose test enable is held at
  # 1, which leaves the registers behind it unclocked in a mode that forces
  # the gates open. For this check only, each gate's output then gets a
  # clock, so that the endpoints behind it are judged. Sign-off times them
  # without it.
  if {[dict exists $forced_gate_clocks $mode]} {
    set gate_count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set gate [$inst getName]
      create_generated_clock -name gated_$gate_count -combinational \
        -source [get_pins $gate/CLK] -master_clock [dict get $forced_gate_clocks $mode] [get_pins $gate/GCLK]
      incr gate_count
    }
    result forced_gates 1 "$gate_count clock gates clocked for this check"
  }

  # Unclocked registers, unconstrained endpoints, missing port delays,
  # loops and generated clocks all print here, and a clean design prints
  # nothing.
  tee -variable setup_messages -quiet {check_setup -verbose}
  set setup_messages [string trim $setup_messages]
  if {$setup_messages eq ""} {
    result check_setup 1 "nothing unconstrained"
  } else {
    result check_setup 0 "[llength [split $setup_messages "\n"]] lines, see below"
  }

  # -------------------------------------------------------------------------
  # Macros
  # -------------------------------------------------------------------------

  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set problems {}
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {[llength $macro_orientations] && [$inst getOrient] ni $macro_orientations} {
      lappend problems "$name has orientation [$inst getOrient]"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} continue
      set other_box [$other getBBox]
      if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
  result macros [expr {[llength $problems] == 0}] \
    "[llength $macros] macros[expr {[llength $problems] ? ": [join $problems {, }]" : ""}]"

  # -------------------------------------------------------------------------
  # Supplies
  # -------------------------------------------------------------------------

  set open_pins 0
  set first_open ""
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open_pins
        if {$first_open eq ""} {
          set first_open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  result supply_pins [expr {$open_pins == 0}] \
    "$open_pins supply pins unconnected[expr {$open_pins ? ", first $first_open" : ""}]"

  # Cells are not on their rows before detailed placement, so the grid is
  # checked on its own here and with every cell after placement.
  foreach net {VDD VSS} {
    set grid_ok [expr {![catch {check_power_grid -net $net -floorplanning} grid_message]}]
    result "grid $net" $grid_ok [expr {$grid_ok ? "connected to its pins" : $grid_message}]
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [open $::env(RESULT) w]
puts $report "Placement checks, mode $mode"
puts $report [join $lines "\n"]
if {[info exists setup_messages] && $setup_messages ne ""} {
  puts $report "\ncheck_setup:\n$setup_messages"
}
close $report
puts [join $lines "\n"]

if {$failed} {
  error "placement checks failed in mode $mode"
}
