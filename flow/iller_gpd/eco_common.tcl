# ===========================================================================
# eco_common.tcl  Procedures shared by the top's ECO stages
# ===========================================================================

# ---------------------------------------------------------------------------
# Layout state
# ---------------------------------------------------------------------------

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

# Each cell's master and place, and each net's pins, into two global arrays
proc snapshot_layout {cells_var nets_var} {
  upvar #0 $cells_var cells $nets_var nets
  array set cells {}
  array set nets {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set cells([$inst getName]) [cell_state $inst]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set nets([$net getName]) [net_pins $net]
  }
}

proc inst_centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ---------------------------------------------------------------------------
# Supplies and legalization
# ---------------------------------------------------------------------------

# The scan clock's buffers are kept from repair (repair.tcl), and the
# database's global connection skips a kept cell, which left their supply
# pins unconnected in the database since placement (their rails abut). They
# are released for the connection and kept again.
proc connect_supplies {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  puts "ECO: [llength $kept] kept cells connected to the supplies"
}

# Only new and resized cells move. The others are locked while the
# placement is legalized, and placed again after it.
proc legalize_changed {before_var} {
  upvar #0 $before_var before
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex $before($name) 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Every mode holds scan_en and scan_mode by case analysis, so the resizer
# would leave their routed nets as placement left them (run top-route-9:
# 1,375 ps of slew at the scan_mode loads of partition 7 in flat timing).
# The cases are lifted while it repairs, and set back as the functional
# constraints have them.
proc repair_design_with_scan {args} {
  set controls [get_ports -quiet {scan_en scan_mode}]
  foreach port $controls {
    unset_case_analysis $port
  }
  repair_design {*}$args
  foreach port $controls {
    set_case_analysis 0 $port
  }
}

# ---------------------------------------------------------------------------
# Changed nets and routing
# ---------------------------------------------------------------------------

# Nets whose pins changed or whose cells moved, by name
proc changed_nets {cells_var nets_var} {
  upvar #0 $cells_var cells $nets_var nets
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cells($name)] && $cells($name) eq [cell_state $inst]} continue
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
    if {![info exists nets($name)] || $nets($name) ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  return $changed
}

# Wires near a pin that the detailed router found no access point for, on
# a routed database (DRT-1231, run top-route-10: the scan enable pin of
# u_apb.u_next_sequence.gray_count_reg[14] in the final ECO, after its net
# was repaired). The wires of other nets around the pin had taken its
# access points. Every net with a pin on a cell within margin_um of the
# pin's cell, and every routed net whose pins' bounding box meets that window,
# loses its wire and is routed again along its guide. Returns the number of nets.
proc clear_access_blockers {pin_names {margin_um 2.0}} {
  set block  [ord::get_db_block]
  set margin [expr {int($margin_um * [$block getDbUnitsPerMicron])}]
  set windows {}
  foreach pin_name $pin_names {
    # The router prints the name as the database holds it, which may
    # escape the brackets
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "ECO: no cell for the pin $pin_name without access point"
    }
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set nets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$net getTermBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}

# Every signal wire removed, so that detailed routing starts from the
# guides. Returns the number of nets.
proc clear_signal_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# The database is written before a violation stops the stage, so that it
# can be read. A pin without access point (DRT-1231) first clears the wires
# within 2 um of its cell and routes again. Run top-route-10 showed that
# this need not converge: each cleared net's far pins can meet the same
# stop among the wires left (three attempts, three pins of scan inputs and
# enables, 280 to 1,186 nets cleared). A second stop therefore removes
# every signal wire and routes the whole design from its guides, the
# closing help's remedy (about 75 minutes at the top); a stop after that
# ends the stage.
proc route_and_write {drc_report result stage_name} {
  for {set attempt 1} {1} {incr attempt} {
    set ::eco_route_log ""
    set failed [catch {tee -variable ::eco_route_log [list detailed_route -output_drc $drc_report -verbose 1]} message]
    if {!$failed} break
    set pins {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $::eco_route_log] {
      lappend pins $pin
    }
    if {$attempt > 2 || ![string match *DRT-1231* $message] || $pins eq {}} {
      error $message
    }
    if {$attempt == 1} {
      set count [clear_access_blockers $pins 2.0]
      puts "ECO: detailed route stopped on [llength $pins] pins without access point ([join $pins {, }]); wires of $count nets around them removed, routing again"
    } else {
      set count [clear_signal_wires]
      puts "ECO: detailed route stopped again on [join $pins {, }]; every signal wire removed ($count nets), routing the design from its guides"
    }
  }
  set ::eco_route_log ""

  set violations 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts "ECO: detailed route, $violations violations"

  write_stage $result
  if {$violations} {
    error "$stage_name's detailed route left $violations violations, see [file tail $drc_report]"
  }
}
