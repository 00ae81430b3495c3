# ===========================================================================
# iller_gpd.shift.sdc  Scan shift constraints of the top
# ===========================================================================

source /opt/signoff/sdc.tcl

# ===========================================================================
# Clocks
# ===========================================================================

# The core and APB muxes of the top and the lane mux of each partition
# select scan_clk, so it is the one clock of this mode. The partition's
# timing view is written in the functional mode, where its lane flip-flops
# hang on its lane_rclk pin, and cannot show its own mux. The lane_rclk
# ports therefore carry scan_clk in its place, and flat timing of this mode
# follows the real path through the partition's scan_clk pin.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk lane_rclk[*]}]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0   [get_clocks scan_clk]

# ===========================================================================
# Mode
# ===========================================================================

# The clock muxes pass scan_clk and the clock gates stay open
set_case_analysis 1 [get_ports scan_mode]

# Every scan flip-flop takes its SI input
set_case_analysis 1 [get_ports scan_en]

# ===========================================================================
# Derates, drivers and loads
# ===========================================================================

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM has a typical view only, so it gets twice the usual derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ===========================================================================
# Ports
# ===========================================================================

# Every input but the clock sources, the functional clock ports included,
# since they reach only deselected mux inputs in this mode
set data_inputs {}
foreach port [all_inputs] {
  if {![string match {scan_clk} [get_full_name $port]] && ![string match {lane_rclk*} [get_full_name $port]]} {
    lappend data_inputs $port
  }
}

set scan_outside [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_outside -max 4000 $data_inputs
set_input_delay  {*}$scan_outside -min 0    $data_inputs
set_output_delay {*}$scan_outside -max 4000 [all_outputs]
set_output_delay {*}$scan_outside -min 0    [all_outputs]
