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
# Functional crossings into the lane clock
# ===========================================================================

# Here one clock reaches every flip-flop, but the lane flip-flops see it
# through the lane clock mux and their own tree, well after the core and APB
# ones. The data inputs below take crossings of the functional mode, and in
# this mode every flip-flop takes its scan input instead, so they have no
# hold check. Setup is still checked against the scan clock.

# Elastic buffer read pointer, core to lane: data input unused while shifting
set_false_path -hold -from [get_cells u_elastic.read_gray_reg*] -to [get_pins u_elastic.u_read_pointer_sync.stage1_reg*/D]

# Control update request, APB to lane: data input unused while shifting
set_false_path -hold -from [get_cells u_registers.update_request_reg] -to [get_pins u_registers.u_request_sync.stage1_reg/D]

# Control payload, APB to lane: data inputs unused while shifting
set_false_path -hold -from [get_cells u_registers.update_payload_reg*] -to [get_pins {u_registers.lane_enable_reg/D u_registers.prbs_mode_reg/D u_registers.lane_reset_request_reg/D}]

# Core and APB resets into the lane reset synchronizers, whose outputs this
# mode holds inactive: removal is not checked
set_false_path -hold -from [get_cells {u_clock.core_domain_rst_n_reg u_clock.apb_domain_rst_n_reg}] -to [get_pins {u_clock.u_core_lane_reset.stage*_reg/RESETN u_clock.u_apb_lane_reset.stage*_reg/RESETN}]
