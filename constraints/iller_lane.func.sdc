# ===========================================================================
# iller_lane.func.sdc  Lane partition, functional mode
# ===========================================================================

# Times in ps, capacitances in fF

# ===========================================================================
# Clocks
# ===========================================================================

create_clock -name lane_rclk -period 999.7  [get_ports lane_rclk]
create_clock -name core_clk  -period 888.9  [get_ports core_clk]
create_clock -name apb_clk   -period 10000  [get_ports apb_clk]

set_clock_uncertainty -setup 30.0  [get_clocks lane_rclk]
set_clock_uncertainty -setup 26.7  [get_clocks core_clk]
set_clock_uncertainty -setup 300.0 [get_clocks apb_clk]
set_clock_uncertainty -hold  8.0   [get_clocks {lane_rclk core_clk apb_clk}]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Functional mode: the lane clock mux selects lane_rclk and the clock gate
# follows its enable
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: every scan flip-flop takes its D input
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the tester holds scan_clk, which the lane clock mux has
# deselected anyway
set_case_analysis 0 [get_ports scan_clk]
# Functional mode: the tester holds the scan inputs
set_case_analysis 0 [get_ports scan_in*]

# ===========================================================================
# Drivers and loads
# ===========================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ===========================================================================
# PHY interface, lane_rclk
# ===========================================================================

# Valid 350 ps after lane_rclk at the pin and held 40 ps, as the PHY
# delivers them next to the partition
set_input_delay -clock lane_rclk -max 350.0 [get_ports lane_rxd*]
set_input_delay -clock lane_rclk -min 40.0  [get_ports lane_rxd*]

# lane_rst_n is asserted asynchronously and released through the lane's
# reset synchronizer, so it has a bound and no hold check. The input delay
# names its clock for the port checks, and the bound below replaces it.
set_input_delay -clock lane_rclk 0.0 [get_ports lane_rst_n]
# lane_rst_n: bounded to the reset synchronizer
set_max_delay 800.0 -ignore_clock_latency -from [get_ports lane_rst_n]
# Removal at the synchronizer is settled by its two stages
set_false_path -hold -from [get_ports lane_rst_n]

# ===========================================================================
# Deskew interface, core_clk
# ===========================================================================

# A flip-flop launches and captures on both sides of the pins. Of the
# period, 26.7 ps of uncertainty and 100 ps of skew between the levels are
# set aside, and the lane keeps 150 ps from its flip-flop to the pin or
# from the pin to its flip-flop. The external delay is the rest, 712.2 ps,
# which holds the skew and the top's 612 ps.
set core_outside [at_mean_arrival core_clk]
set core_inputs  [get_ports {dsk_pop dsk_align core_rst_n}]
set core_outputs [get_ports {dsk_data* dsk_marker dsk_valid dsk_count* dsk_aligned dsk_locked}]
set_input_delay  {*}$core_outside -max 712.2 $core_inputs
set_input_delay  {*}$core_outside -min 0.0   $core_inputs
set_output_delay {*}$core_outside -max 712.2 $core_outputs
set_output_delay {*}$core_outside -min 0.0   $core_outputs

# ===========================================================================
# Register bus, apb_clk
# ===========================================================================

# The APB clock has no skew allowance. Of its period less 300 ps of
# uncertainty the lane keeps 2.0 ns, and the external delay is 7.7 ns.
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs  [get_ports {reg_sel reg_write reg_addr* reg_wdata* apb_rst_n}]
set apb_outputs [get_ports {reg_rdata* reg_ack}]
set_input_delay  {*}$apb_outside -max 7700.0 $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0    $apb_inputs
set_output_delay {*}$apb_outside -max 7700.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0    $apb_outputs

# ===========================================================================
# Scan outputs
# ===========================================================================

# Each carries the last flip-flop of its chain, a lane one on chain 0 and an
# APB one on chain 1. The tester reads them in shift mode only, so here they
# need only settle within the cycle of that clock, less the top's wire.
set lane_outside [at_mean_arrival lane_rclk]
set_output_delay {*}$lane_outside -max 100.0 [get_ports {scan_out[0]}]
set_output_delay {*}$lane_outside -min 0.0   [get_ports {scan_out[0]}]
set_output_delay {*}$apb_outside  -max 100.0 [get_ports {scan_out[1]}]
set_output_delay {*}$apb_outside  -min 0.0   [get_ports {scan_out[1]}]

# ===========================================================================
# Gray-coded crossings
# ===========================================================================

# Each is bounded from the Gray register to the first synchronizer stage
# at 200 ps, well inside the 450 ps limit, and the flow places each
# register beside its synchronizer, so that the bits also arrive within the
# 100 ps skew limit. The synchronizer settles any hold miss, so hold is not
# checked. Every path into a first stage from the other clock starts at one
# bit of the Gray register. The bounds name the capture flip-flops whole,
# because their scan inputs read the same signal as their data inputs until
# the chains are stitched.

# Elastic buffer write pointer, lane to core
set_max_delay 200.0 -ignore_clock_latency -from [get_clocks lane_rclk] -to [get_cells u_elastic.u_write_pointer_sync.stage1_reg*]
# Elastic buffer write pointer: no hold check across the synchronizer
set_false_path -hold -from [get_clocks lane_rclk] -to [get_cells u_elastic.u_write_pointer_sync.stage1_reg*]

# Elastic buffer read pointer, core to lane
set_max_delay 200.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_elastic.u_read_pointer_sync.stage1_reg*]
# Elastic buffer read pointer: no hold check across the synchronizer
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_elastic.u_read_pointer_sync.stage1_reg*]

# PRBS error word counter, lane to APB
set_max_delay 200.0 -ignore_clock_latency -from [get_clocks lane_rclk] -to [get_cells u_registers.u_prbs_error_words.u_sync.stage1_reg*]
# PRBS error word counter: no hold check across the synchronizer
set_false_path -hold -from [get_clocks lane_rclk] -to [get_cells u_registers.u_prbs_error_words.u_sync.stage1_reg*]

# PRBS bit error counter, lane to APB
set_max_delay 200.0 -ignore_clock_latency -from [get_clocks lane_rclk] -to [get_cells u_registers.u_prbs_error_bits.u_sync.stage1_reg*]
# PRBS bit error counter: no hold check across the synchronizer
set_false_path -hold -from [get_clocks lane_rclk] -to [get_cells u_registers.u_prbs_error_bits.u_sync.stage1_reg*]

# Bad block counter, lane to APB
set_max_delay 200.0 -ignore_clock_latency -from [get_clocks lane_rclk] -to [get_cells u_registers.u_bad_blocks.u_sync.stage1_reg*]
# Bad block counter: no hold check across the synchronizer
set_false_path -hold -from [get_clocks lane_rclk] -to [get_cells u_registers.u_bad_blocks.u_sync.stage1_reg*]

# ===========================================================================
# Other crossings
# ===========================================================================

# These are bounded at 800 ps, under the shortest period, so each settles
# within one cycle of the faster clock. Hold is not checked, because a
# synchronizer or a held request stands behind each of them.

# Elastic buffer words, lane to core: read only after the write pointer has
# crossed, two core cycles or more after the write
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks lane_rclk] -to [get_cells u_elastic.pop_entry_reg*]
# Elastic buffer words: held while the pointer crosses
set_false_path -hold -from [get_clocks lane_rclk] -to [get_cells u_elastic.pop_entry_reg*]

# Lane status levels, lane to APB synchronizer
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks lane_rclk] -to [get_cells u_registers.u_lane_status_sync.stage1_reg*]
# Lane status levels: synchronized
set_false_path -hold -from [get_clocks lane_rclk] -to [get_cells u_registers.u_lane_status_sync.stage1_reg*]

# Deskew overflow level, core to APB synchronizer
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_registers.u_deskew_status_sync.stage1_reg*]
# Deskew overflow level: synchronized
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_registers.u_deskew_status_sync.stage1_reg*]

# Control update request, APB to lane synchronizer
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_cells u_registers.u_request_sync.stage1_reg*]
# Control update request: synchronized
set_false_path -hold -from [get_clocks apb_clk] -to [get_cells u_registers.u_request_sync.stage1_reg*]

# Control update acknowledgement, lane to APB synchronizer
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks lane_rclk] -to [get_cells u_registers.u_acknowledge_sync.stage1_reg*]
# Control update acknowledgement: synchronized
set_false_path -hold -from [get_clocks lane_rclk] -to [get_cells u_registers.u_acknowledge_sync.stage1_reg*]

# Control payload, APB to lane: held from before the request until the
# acknowledgement, and loaded only once the request is synchronized
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_cells {u_registers.lane_enable_reg u_registers.prbs_mode_reg u_registers.lane_reset_request_reg}]
# Control payload: held while the request crosses
set_false_path -hold -from [get_clocks apb_clk] -to [get_cells {u_registers.lane_enable_reg u_registers.prbs_mode_reg u_registers.lane_reset_request_reg}]

# Block lock level, lane to core synchronizer
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks lane_rclk] -to [get_cells u_deskew.u_locked_sync.stage1_reg*]
# Block lock level: synchronized
set_false_path -hold -from [get_clocks lane_rclk] -to [get_cells u_deskew.u_locked_sync.stage1_reg*]

# Lane half reset state, lane to core synchronizer
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks lane_rclk] -to [get_cells u_clock.u_lane_reset_sync.stage1_reg*]
# Lane half reset state: synchronized
set_false_path -hold -from [get_clocks lane_rclk] -to [get_cells u_clock.u_lane_reset_sync.stage1_reg*]

# Core and APB resets into the lane reset synchronizers: asserted
# asynchronously, released through two lane clock stages
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks {core_clk apb_clk}] -to [get_pins {u_clock.u_core_lane_reset.stage*_reg/RESETN u_clock.u_apb_lane_reset.stage*_reg/RESETN}]
# Core and APB resets: removal settled by the synchronizers
set_false_path -hold -from [get_clocks {core_clk apb_clk}] -to [get_pins {u_clock.u_core_lane_reset.stage*_reg/RESETN u_clock.u_apb_lane_reset.stage*_reg/RESETN}]

# Scan lockup latch of chain 1, core to APB: it feeds only the scan input of
# the first APB flip-flop, which this mode never selects
set_max_delay 800.0 -ignore_clock_latency -from [get_cells scan_lockup_1] -to [get_clocks apb_clk]
# Scan lockup latch: shift data only, held by scan_en in this mode
set_false_path -hold -from [get_cells scan_lockup_1] -to [get_clocks apb_clk]
