# ===========================================================================
# flat_session.tcl  One flat timing session: level, mode and corner
# ===========================================================================

set check_dir    [file dirname [file normalize [info script]]]
set project_dir  [file dirname [file dirname $check_dir]]
source [file join $project_dir flow common platform.tcl]
suppress_msg 1212

set level        $::env(FLAT_LEVEL)
set mode         $::env(FLAT_MODE)
set corner       $::env(FLAT_CORNER)
set partition    iller_lane

# Signoff names its extraction by the Liberty corner code
set spef_corner  [dict get $corner_code $corner]

# ===========================================================================
# Netlist and parasitics of each level
# ===========================================================================

# Signoff's own layout and extraction are read when they exist and are not
# older than the flow's netlist, so that a stale sign-off run never stands
# in for a newer layout. A variable LEVEL_NETLIST or LEVEL_SPEF in the
# environment overrides the choice, and a SPEF of "none" reads no
# parasitics.
proc level_files {name} {
  global spef_corner

  set flow_netlist    [file join $::env([string toupper $name]_BUILD) 6_final.v]
  set flow_spef       [file join $::env([string toupper $name]_BUILD) 6_final.spef]
  set signoff_dir     $::env([string toupper $name]_SIGNOFF)
  set signoff_netlist [file join $signoff_dir layout final.v]
  set signoff_spef    [file join $signoff_dir parasitics $spef_corner.spef]

  set netlist $flow_netlist
  set spef    $flow_spef
  set source  "the flow's 6_final.v and 6_final.spef"
  if {[file exists $signoff_netlist] && [file exists $signoff_spef]
      && (![file exists $flow_netlist] || [file mtime $signoff_netlist] >= [file mtime $flow_netlist])} {
    set netlist $signoff_netlist
    set spef    $signoff_spef
    set source  "signoff's layout/final.v and parasitics/$spef_corner.spef"
  }

  set override_netlist [string toupper $name]_NETLIST
  set override_spef    [string toupper $name]_SPEF
  if {[info exists ::env($override_netlist)] && $::env($override_netlist) ne ""} {
    set netlist $::env($override_netlist)
    set source  "the given netlist"
  }
  if {[info exists ::env($override_spef)] && $::env($override_spef) ne ""} {
    set spef $::env($override_spef)
    set source  "$source with [expr {$spef eq "none" ? "no parasitics" : "the given parasitics"}]"
  }

  if {![file exists $netlist]} {
    error "$name: netlist $netlist is missing"
  }
  if {$spef ne "none" && ![file exists $spef]} {
    error "$name: parasitics $spef are missing"
  }
  return [list $netlist $spef $source]
}

# Header lines that every report of this session begins with
set session_notes {}

lassign [level_files $partition] lane_netlist lane_spef lane_source
lappend session_notes "$partition: $lane_source"
lappend session_notes "  netlist    $lane_netlist"
lappend session_notes "  parasitics $lane_spef"
if {$level ne $partition} {
  lassign [level_files $level] top_netlist top_spef top_source
  lappend session_notes "$level: $top_source"
  lappend session_notes "  netlist    $top_netlist"
  lappend session_notes "  parasitics $top_spef"
}

# The top's flat parasitics are stitched by make from the files chosen
# above, with every net that crosses a partition's edge merged into one.
# A stitched file made from other files, or older than them, stops the
# session.
set stitched_spef ""
if {$level ne $partition && $lane_spef ne "none" && $top_spef ne "none"} {
  if {![info exists ::env(FLAT_STITCH_DIR)] || $::env(FLAT_STITCH_DIR) eq ""} {
    error "FLAT_STITCH_DIR names no folder of stitched parasitics"
  }
  set stitched_spef [file join $::env(FLAT_STITCH_DIR) $level.$spef_corner.spef]
  if {![file exists $stitched_spef]} {
    error "stitched parasitics $stitched_spef are missing"
  }

  set stitch_header {}
  set handle [open $stitched_spef]
  while {[gets $handle line] >= 0 && [string match //* $line]} {
    if {[regexp {^// (top parasitics|top netlist|block parasitics|block netlist|summary) +(.*)$} $line -> key value]} {
      dict set stitch_header $key $value
    }
  }
  close $handle

  foreach {key source} [list "top parasitics" $top_spef "top netlist" $top_netlist \
                          "block parasitics" $lane_spef "block netlist" $lane_netlist] {
    if {![dict exists $stitch_header $key]
        || [file normalize [dict get $stitch_header $key]] ne [file normalize $source]} {
      error "stitched parasitics $stitched_spef were not made from $source"
    }
    if {[file mtime $source] > [file mtime $stitched_spef]} {
      error "stitched parasitics $stitched_spef are older than $source"
    }
  }
  lappend session_notes "stitched: $stitched_spef"
  lappend session_notes "  [dict get $stitch_header summary]"
}

# ===========================================================================
# Views and link
# ===========================================================================

foreach library $corner_libs($corner) {
  read_liberty $library
}

# The SRAM has one typical view, which serves every corner under the
# doubled derate of the top's constraints
read_liberty [file join $lib_dir fakeram_256x64.lib]

# The partition links to its netlist, never to its timing view, so that its
# paths are timed cell by cell
read_verilog $lane_netlist
if {$level ne $partition} {
  read_verilog $top_netlist
}
link_design $level

# ===========================================================================
# Parasitics
# ===========================================================================

# The top reads its stitched parasitics. Before the top is routed, each
# partition copy reads the partition's parasitics under its own instance
# name. Warnings here mean that a SPEF and its netlist differ.
set partitions {}
sta::redirect_string_begin
if {$level eq $partition} {
  if {$lane_spef ne "none"} {
    read_spef $lane_spef
  }
} else {
  foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq $partition} {
      lappend partitions [get_full_name $instance]
    }
  }
  if {![llength $partitions]} {
    error "$level holds no instance of $partition"
  }
  if {$stitched_spef ne ""} {
    read_spef $stitched_spef
  } else {
    foreach instance $partitions {
      if {$lane_spef ne "none"} {
        read_spef -path $instance $lane_spef
      }
    }
    if {$top_spef ne "none"} {
      read_spef $top_spef
    }
  }
}
set messages [sta::redirect_string_end]
puts -nonewline $messages
lappend session_notes "parasitics: [regexp -all -line {^Warning} $messages] warnings on reading"

# A net that crosses a partition's edge counts as partly annotated when
# the parasitics are read per level, since each holds only its own side
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
regexp {Found (\d+) unannotated} $annotation -> unannotated
regexp {Found (\d+) partially} $annotation -> partial
lappend session_notes "drivers without parasitics: $unannotated, partly annotated: $partial"

# ===========================================================================
# Constraints
# ===========================================================================

# Recovery and removal at the reset synchronizers count with setup and hold
sta::set_recovery_removal_checks_enabled 1

# A port delay referenced to a partition pin names a hierarchical pin once
# the partition is linked flat, and sta crashes on the first timing update
# when a reference pin has no timing node. Each such reference is moved to
# the one cell input behind the pin, which sees the same clock later by the
# partition's own port wire only, so a hold check against it is no easier.
proc leaf_reference {arguments} {
  set index [lsearch -exact $arguments -reference_pin]
  if {$index < 0} {
    return $arguments
  }
  set pin [sta::get_port_pin_error reference_pin [lindex $arguments [expr {$index + 1}]]]
  if {[$pin is_leaf] || [$pin is_top_level_port]} {
    return $arguments
  }
  set inside [get_full_name [$pin instance]]/
  set loads {}
  set connected [[$pin net] connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && [string match $inside* [get_full_name $other]]
        && [get_property $other direction] eq "input"} {
      lappend loads $other
    }
  }
  $connected finish
  if {[llength $loads] != 1} {
    error "reference pin [get_full_name $pin] feeds [llength $loads] cell inputs, not one"
  }
  lappend ::reference_moves "[get_full_name $pin] -> [get_full_name [lindex $loads 0]]"
  return [lreplace $arguments [expr {$index + 1}] [expr {$index + 1}] [lindex $loads 0]]
}

set reference_moves {}
foreach command {set_input_delay set_output_delay} {
  rename ::$command {}
  proc ::$command {args} "::sta::$command {*}\[leaf_reference \$args\]"
}

# FLAT_CONSTRAINTS names another folder of constraints, for the self-test
set constraints_dir [file join $project_dir constraints]
if {[info exists ::env(FLAT_CONSTRAINTS)] && $::env(FLAT_CONSTRAINTS) ne ""} {
  set constraints_dir $::env(FLAT_CONSTRAINTS)
}

# Port delays count from the clocks' mean arrival, which needs the tree
set ::clock_tree_built 1
set mode_sdc [file join $constraints_dir $level.$mode.sdc]
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $mode_sdc} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages

# Port delay commands restored
foreach command {set_input_delay set_output_delay} {
  rename ::$command {}
  namespace eval :: [list namespace import ::sta::$command]
}
if {$sdc_failed} {
  error $sdc_error
}
if {[llength $reference_moves]} {
  lappend session_notes "port delay references moved to the cell input behind a partition pin: [llength $reference_moves]"
  foreach move $reference_moves {
    lappend session_notes "  $move"
  }
}
set sdc_warnings [regexp -all -line {^Warning} $sdc_messages]
lappend session_notes "constraints: [file tail $mode_sdc], $sdc_warnings warnings on reading"

# The top's constraints see each partition as a timing view. Flat, the
# partition's own exceptions on its inner paths are applied to every copy,
# with its lane clock renamed to the copy's. Port constraints of the
# partition are left out, because the top's ports and wires replace them.
# A variable that holds cells, pins or nets for an exception is set again
# inside each copy, so that its query finds the copy's own objects.
if {$level ne $partition} {
  set handle [open [file join $constraints_dir $partition.$mode.sdc]]
  set text [read $handle]
  close $handle
  regsub -all {\\\n\s*} $text { } text

  set exceptions {}
  set definitions {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[string match {*get_ports*} $line]} continue
    if {[regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_disable_timing)\s} $line]} {
      lappend exceptions $line
    } elseif {[regexp {^set\s+(\w+)\s+\[get_(cells|pins|nets)\s} $line -> name]} {
      lappend exceptions $line
      lappend definitions $name
    }
  }

  # An exception must not read a variable of the top's constraints
  foreach line $exceptions {
    foreach {match name} [regexp -all -inline {\$(\w+)} $line] {
      if {$name ni $definitions} {
        error "$partition.$mode.sdc: \$$name is set by no line that the flat session applies to the copies"
      }
    }
  }

  foreach instance $partitions {
    set lane_clock lane_rclk_[string range $instance [string length u_lane] end]
    sta::redirect_string_begin
    current_instance $instance
    foreach line $exceptions {
      regsub -all {(get_clocks\s+\{?[^\]]*)\mlane_rclk\M} $line "\\1$lane_clock" line
      eval $line
    }
    current_instance
    set messages [sta::redirect_string_end]
    regsub -all -line {^Current instance is .*\n} $messages {} messages
    puts -nonewline $messages
    incr sdc_warnings [regexp -all -line {^Warning} $messages]
  }
  set exception_count [expr {[llength $exceptions] - [llength $definitions]}]
  lappend session_notes "partition exceptions: $exception_count and [llength $definitions] object lists from $partition.$mode.sdc on each of [llength $partitions] copies, $sdc_warnings warnings in all"
}

# OpenSTA passes no edge through an ICG cell whose test enable is held at
# 1, which leaves the registers behind a forced-open gate unclocked in
# shift mode. The test enable of each gate is then taken as 0 and the gate
# as led by its functional enable, which passes the clock with the same
# delay and keeps the common part of the tree, as signoff times it.
if {$mode eq "shift"} {
  set gate_count 0
  foreach gate [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $gate ref_name]]} {
      set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
      incr gate_count
    }
  }
  lappend session_notes "forced-open clock gates passed by their enable: $gate_count"
}

set_propagated_clock [all_clocks]
