# ===========================================================================
# report_timing.tcl  Setup, hold and worst-path summary of a stage
# ===========================================================================

# Needs stage (the name that prefixes the reports) and the session's
# parasitics. Setup is read at the slow corner and hold at the fast one,
# with the level's hold_inputs (all inputs by default) on their own.

set prefix [file join $report_dir $stage]

report_checks -path_delay max -scenes [get_scenes slow] -group_path_count 20 \
  -fields {slew capacitance fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -scenes [get_scenes fast] -group_path_count 20 \
  -fields {slew capacitance fanout} -digits 1 > $prefix.hold.rpt
set inputs [expr {$hold_inputs eq "" ? [all_inputs] : [get_ports $hold_inputs]}]
report_checks -path_delay min -scenes [get_scenes fast] -from $inputs \
  -group_path_count 10 -digits 1 > $prefix.input_hold.rpt

# ---------------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------------

# Logic levels count the cells that drive the data path between the launch
# register (or port) and the capture pin.
set handle [open $prefix.worst_paths.txt w]
puts $handle [format "%-9s %-8s %6s  %-48s %s" slack group levels startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -scenes [get_scenes slow] -group_path_count 25 -sort_by_slack] {
  set levels 0
  foreach point [lrange [get_property $path_end points] 1 end-1] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr levels
    }
  }
  set group [get_name [$path_end target_clk]]
  puts $handle [format "%-9.1f %-8s %6d  %-48s %s" [sta::time_sta_ui [$path_end slack]] $group $levels \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $handle

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

report_worst_slack -max  > $prefix.summary.txt
report_tns -max         >> $prefix.summary.txt
report_worst_slack -min >> $prefix.summary.txt
report_tns -min         >> $prefix.summary.txt
tee -file $prefix.summary.txt -append -quiet {report_design_area}
