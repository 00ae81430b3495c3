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
set hold_inputs        {}
set forced_gate_clocks {}
set macro_orientations {}
foreach corner $corners {
  set extra_libs($corner) {}
}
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
