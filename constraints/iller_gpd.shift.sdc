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

# The tester drives and samples every port at 4 ns of the 10 ns period
set scan_outside [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_outside -max 4000 $data_inputs
set_input_delay  {*}$scan_outside -min 0    $data_inputs
set_output_delay {*}$scan_outside -max 4000 [all_outputs]
set_output_delay {*}$scan_outside -min 0    [all_outputs]

# ===========================================================================
# Resets
# ===========================================================================

# core_rst_n and apb_rst_n are asynchronous in every mode. scan_mode holds
# the outputs of their synchronizers inactive while shifting, so the ports
# keep the tester's setup budget above and lose only their removal check.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
# Resets: bounded to one shift cycle at the synchronizers
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]

# ===========================================================================
# Functional data inputs
# ===========================================================================

# Every flip-flop but the reset synchronizers' is a scan flip-flop, and in
# this mode it takes its scan input. The library's SDFH cells keep one setup
# and one hold arc on D that has no condition on SE, so case analysis leaves
# them on, although the next state ignores D while SE is high. They would
# time the functional crossings between core and APB flip-flops, which see
# scan_clk through different trees, so D is not checked here. The
# partitions' constraints do the same inside each partition, and make
# scan-d-proof shows both facts on the netlist and the library.
set scan_data_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == D"]
# Scan flip-flop data inputs: unused while scan_en is high. The early
# check reads the netlist before the scan swap, which has none yet.
if {[llength $scan_data_pins] > 0} {
  set_false_path -to $scan_data_pins
}
