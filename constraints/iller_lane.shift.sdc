# ===========================================================================
# iller_lane.shift.sdc  Lane partition, scan shift mode
# ===========================================================================

# Times in ps, capacitances in fF

# ===========================================================================
# Clocks
# ===========================================================================

# The top's core and APB muxes send scan_clk to the core_clk and apb_clk
# pins in shift mode, and the lane's own mux takes it from scan_clk.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk apb_clk}]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0   [get_clocks scan_clk]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Shift mode: the lane clock mux selects scan_clk, the clock gate is forced
# open and the reset synchronizers are held inactive
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the lane clock mux has deselected lane_rclk, which is held
# so that it needs no input delay
set_case_analysis 0 [get_ports lane_rclk]

# ===========================================================================
# Drivers and loads
# ===========================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ===========================================================================
# Ports
# ===========================================================================

# The tester drives and samples every port at 4 ns of the 10 ns period
set scan_outside [at_mean_arrival scan_clk]
set shift_inputs [get_ports {lane_rxd* core_rst_n apb_rst_n dsk_pop dsk_align reg_sel reg_write reg_addr* reg_wdata* scan_in*}]
set_input_delay  {*}$scan_outside -max 4000.0 $shift_inputs
set_input_delay  {*}$scan_outside -min 0.0    $shift_inputs
set_output_delay {*}$scan_outside -max 4000.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0    [all_outputs]

# lane_rst_n is asynchronous in every mode. The synchronizers hold their
# outputs inactive in shift, so it only needs a bound. The input delay
# names its clock for the port checks, and the bound below replaces it.
set_input_delay -clock scan_clk 0.0 [get_ports lane_rst_n]
# lane_rst_n: bounded to the reset synchronizer
set_max_delay 800.0 -ignore_clock_latency -from [get_ports lane_rst_n]
# lane_rst_n: removal at the synchronizer is settled by its two stages
set_false_path -hold -from [get_ports lane_rst_n]

# ===========================================================================
# Functional data inputs
# ===========================================================================

# Every flip-flop but the reset synchronizers' is a scan flip-flop, and in
# this mode it takes its scan input. The library's SDFH cells keep one setup
# and one hold arc on D that has no condition on SE, so case analysis leaves
# them on, although the next state ignores D while SE is high. They would
# time the functional crossings between the lane and core halves, whose
# flip-flops see scan_clk through different trees, so D is not checked here.
# make scan-d-proof shows both facts on the netlist and the library.
set scan_data_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == D"]
# Scan flip-flop data inputs: unused while scan_en is high
set_false_path -to $scan_data_pins

# Core and APB resets into the lane reset synchronizers, whose outputs this
# mode holds inactive: removal is not checked
set_false_path -hold -from [get_cells {u_clock.core_domain_rst_n_reg u_clock.apb_domain_rst_n_reg}] -to [get_pins {u_clock.u_core_lane_reset.stage*_reg/RESETN u_clock.u_apb_lane_reset.stage*_reg/RESETN}]
