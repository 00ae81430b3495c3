# ===========================================================================
# setup.tcl  Session setup shared by every OpenROAD stage
# ===========================================================================

set flow_dir     [file normalize [file join [file dirname [info script]] ..]]
set project_dir  [file dirname $flow_dir]
set level        $::env(LEVEL)
set build_dir    [file normalize $::env(BUILD_DIR)]
set report_dir   [file join $build_dir reports]
file mkdir $report_dir

set_thread_count $::env(THREADS)

source [file join $flow_dir common platform.tcl]

# Level settings. A level's setup.tcl sets design, flow_sdc (the mode that
# placement is timed in), mode_sdcs, signal_layers, clock_layers and
# place_density, and may change the optional settings below.
set extra_lefs         {}
set extra_gds          {}
set empty_gds_cells    {}
set hold_inputs        {}
set forced_gate_clocks {}
set macro_orientations {}
foreach corner $corners {
  set extra_libs($corner) {}
}

# Scan chains by index, each a list of the clock ports whose flip-flops it
# takes in turn. A lockup latch joins two domains of one chain.
set scan_chains        {}
set sync_first_stages  {*.stage1_reg*}

# Gray-coded crossings, each a pair of name patterns: the Gray register's
# bits and the first synchronizer stage that they feed
set crossing_clusters  {}

# Timing repair margins (ps), and the global route's capacity adjustment
set setup_margin       0.0
set hold_margin        0.0
set route_adjustment   0.25

# A second mode whose hold is repaired after the tree, with the input ports
# whose case analysis that repair lifts
set hold_mode          {}
set hold_mode_free     {}

# Clock figures that the level is held to, by clock: insertion and skew (ps)
set clock_limits       {}

source [file join $flow_dir $level setup.tcl]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# Slow and fast corners are loaded together. Setup is read at slow and hold
# at fast, and the resizer repairs against both.
proc read_views {} {
  global tech_lef cell_lefs extra_lefs corner_libs extra_libs platform_dir

  source [file join $platform_dir liberty_suppressions.tcl]
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $extra_lefs] {
    read_lef $lef
  }

  define_corners slow fast
  foreach corner {slow fast} {
    foreach library [concat $corner_libs($corner) $extra_libs($corner)] {
      read_liberty -corner $corner $library
    }
  }
}

# A stage starts from the database of the stage before it, with the flow's
# constraints (or those of another mode), wire parasitics and repair
# settings.
proc open_stage {database {sdc ""}} {
  global platform_dir flow_sdc signal_layers clock_layers dont_use_cells

  read_views
  read_db $database
  if {$sdc eq ""} {
    set sdc $flow_sdc
  }
  read_checked_sdc $sdc
  source [file join $platform_dir setRC.tcl]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use_cells
}

# A session of one corner on a routed database and its parasitics. Timing
# views and clock figures are taken one corner at a time, because with
# several corners loaded the fast view gets the slow clock to output. With
# drop_drivers, the constraints lose set_driving_cell, which a timing model
# would otherwise count into every arc.
proc open_corner {database spef corner {drop_drivers 0}} {
  global tech_lef cell_lefs extra_lefs corner_libs extra_libs platform_dir flow_sdc build_dir

  source [file join $platform_dir liberty_suppressions.tcl]
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $extra_lefs] {
    read_lef $lef
  }
  foreach library [concat $corner_libs($corner) $extra_libs($corner)] {
    read_liberty $library
  }
  read_db $database

  set sdc $flow_sdc
  if {$drop_drivers} {
    set handle [open $flow_sdc]
    set constraints [read $handle]
    close $handle
    regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
    set sdc [file join $build_dir [file rootname [file tail $flow_sdc]].no_drivers.sdc]
    set handle [open $sdc w]
    puts -nonewline $handle $constraints
    close $handle
  }
  set ::clock_tree_built 1
  read_checked_sdc $sdc
  read_spef $spef
}

# Reading the constraints must leave no warning, because a warning here is
# a name that matches nothing.
proc read_checked_sdc {sdc} {
  global report_dir

  # tee runs its command at global level
  tee -variable ::sdc_messages -quiet [list read_sdc $sdc]
  set messages $::sdc_messages
  set report [open [file join $report_dir [file rootname [file tail $sdc]].messages.txt] w]
  puts -nonewline $report $messages
  close $report
  if {[regexp {WARNING|ERROR} $messages]} {
    error "reading [file tail $sdc] gave warnings\n[string trim $messages]"
  }
}

proc write_stage {database} {
  write_db $database.tmp
  file rename -force $database.tmp $database
}

# Pin positions of the level's ports, for the level above
proc write_pin_view {file_name} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2.0 / $dbu}]

  set handle [open $file_name w]
  puts $handle [format "%-16s %-6s %-6s %10s %10s" pin edge layer x_um y_um]
  foreach bterm [$block getBTerms] {
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {$supply} {
          set edge strap
        } elseif {$y > $middle} {
          set edge north
        } else {
          set edge south
        }
        puts $handle [format "%-16s %-6s %-6s %10.3f %10.3f" [$bterm getName] $edge [[$box getTechLayer] getName] $x $y]
      }
    }
  }
  close $handle
}
