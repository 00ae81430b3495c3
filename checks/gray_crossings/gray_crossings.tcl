# ===========================================================================
# gray_crossings.tcl  Gray-coded crossings of one level at one corner
# ===========================================================================

set check_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $check_dir] flat_timing flat_session.tcl]

# Gray registers are found by name, as the RTL names them, and a first
# synchronizer stage by the stage name of the synchronizer wrappers
set gray_patterns  {*gray_count_reg* *_gray_reg*}
set stage_pattern  *stage1_reg*

# ===========================================================================
# Clock of every register
# ===========================================================================

set register_clock [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    dict set register_clock [get_full_name $cell] [get_name $clock]
  }
}

# The timer fills in arrivals only once a report asks for them
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# One row of the raw table for a bit's path into a flip-flop of another
# clock. Delay is the data path alone, since the bound ignores clock
# latency. The skew term is the path's late arrival at the flip-flop,
# launch clock included, less that flip-flop's late clock arrival. The
# path is taken whole, because the data pin also sees the reset of its
# own domain.
proc crossing_row {kind launch launch_clock capture capture_clock path_end} {
  set delay [expr {[$path_end data_arrival_time] * 1e12}]
  set clock_path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $capture/CLK] vertices] 0] rise max]
  if {$clock_path eq "NULL"} {
    error "no clock arrival at $capture"
  }
  set skew_term [expr {([[$path_end path] arrival] - [$clock_path arrival]) * 1e12}]
  return [join [list $kind $launch $launch_clock $capture $capture_clock \
    [format %.1f $delay] [format %.1f $skew_term]] "\t"]
}

# ===========================================================================
# Gray register bits and the flip-flops they reach
# ===========================================================================

# Each bit is followed to every flip-flop that its output reaches. A path
# to a scan input is the chain, and a flip-flop of the bit's own clock is
# local logic. Any other flip-flop must be a first synchronizer stage.
set rows {}
set stage_cells [dict create]
set seen [dict create]
foreach pattern $gray_patterns {
  foreach cell [get_cells -hierarchical $pattern] {
    set launch [get_full_name $cell]
    if {![dict exists $register_clock $launch] || [dict exists $seen $launch]} {
      continue
    }
    dict set seen $launch 1
    set launch_clock [dict get $register_clock $launch]
    set clock_pin    [get_pins $launch/CLK]

    set stages 0
    set ends [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1 -unconstrained]
    foreach path_end $ends {
      set end_pin  [$path_end pin]
      set end_name [get_full_name $end_pin]
      set capture  [file dirname $end_name]
      if {[file tail $end_name] in {SI SE} || ![dict exists $register_clock $capture]} {
        continue
      }
      set capture_clock [dict get $register_clock $capture]
      if {$capture_clock eq $launch_clock} {
        continue
      }

      if {[string match $stage_pattern [file tail $capture]]} {
        set kind stage
        dict set stage_cells $capture 1
        incr stages
      } else {
        set kind unsynchronized
      }
      lappend rows [crossing_row $kind $launch $launch_clock $capture $capture_clock $path_end]
    }
    if {!$stages} {
      lappend rows [join [list nostage $launch $launch_clock - - - -] "\t"]
    }
  }
}

# ===========================================================================
# Stages fed by other registers
# ===========================================================================

# Synthesis merges a Gray register bit with an equal one, such as the top
# bit of a binary count, so that bit launches from a register of another
# name. Every stage of a synchronizer that a Gray register feeds is
# therefore traced back to its own launching register.
set buses [dict create]
dict for {capture found} $stage_cells {
  regsub {\[[0-9]+\]$} $capture {} bus
  dict set buses $bus 1
}
dict for {bus found} $buses {
  foreach cell [get_cells $bus*] {
    set capture [get_full_name $cell]
    if {[dict exists $stage_cells $capture] || ![dict exists $register_clock $capture]} {
      continue
    }
    set capture_clock [dict get $register_clock $capture]
    set ends [find_timing_paths -to [get_pins $capture/D] -path_delay max -group_path_count 20 \
      -endpoint_path_count 20 -unique_paths_to_endpoint -unconstrained]
    set traced [dict create]
    foreach path_end $ends {
      set launch ""
      foreach pin [lrange [[$path_end path] pins] 1 end] {
        set owner [file dirname [get_full_name $pin]]
        if {[dict exists $register_clock $owner]} {
          set launch $owner
          break
        }
      }
      if {$launch eq "" || [dict exists $traced $launch] || [dict get $register_clock $launch] eq $capture_clock} {
        continue
      }
      dict set traced $launch 1
      lappend rows [crossing_row other $launch [dict get $register_clock $launch] $capture $capture_clock $path_end]
    }
  }
}

# ===========================================================================
# Raw table for the report
# ===========================================================================

set handle [open $::env(RESULT) w]
puts $handle "# level\t$level"
puts $handle "# corner\t$corner"
puts $handle "# partitions\t$partitions"
foreach note $session_notes {
  puts $handle "# note\t$note"
}
puts $handle [join $rows "\n"]
close $handle
puts "$level $corner: [dict size $seen] Gray register bits, [llength $rows] crossings of a bit"

if {![dict size $seen]} {
  error "no Gray register found in $level"
}
