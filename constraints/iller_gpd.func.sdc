# ===========================================================================
# iller_gpd.func.sdc  Functional mode constraints of the top
# ===========================================================================

source /opt/signoff/sdc.tcl

# ===========================================================================
# Clocks
# ===========================================================================

create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name apb_clk  -period 10000 [get_ports apb_clk]
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name lane_rclk_$lane -period 999.7 [get_ports "lane_rclk\[$lane\]"]
}

# Setup 3 % of each period, hold 8 ps
set_clock_uncertainty -setup 26.7  [get_clocks core_clk]
set_clock_uncertainty -setup 30.0  [get_clocks lane_rclk_*]
set_clock_uncertainty -setup 300.0 [get_clocks apb_clk]
set_clock_uncertainty -hold  8.0   [all_clocks]

# ===========================================================================
# Mode
# ===========================================================================

# The clock muxes pass core_clk and apb_clk
set_case_analysis 0 [get_ports scan_mode]

# Every scan flip-flop takes its D input
set_case_analysis 0 [get_ports scan_en]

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
# Lane inputs
# ===========================================================================

# The PHY launches on the recovered clock beside the pins, so the window is
# counted from the clock at the pin and not from the registers.
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_bits [list]
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    lappend lane_bits "lane_rxd\[$bit\]"
  }
  set_input_delay -clock lane_rclk_$lane -max 350 [get_ports $lane_bits]
  set_input_delay -clock lane_rclk_$lane -min 40  [get_ports $lane_bits]
}

# ===========================================================================
# Core ports
# ===========================================================================

set core_outside [at_mean_arrival core_clk]

# Local flit port
set_input_delay  {*}$core_outside -max 400 [get_ports {loc_valid loc_data[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {loc_valid loc_data[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports loc_ready]
set_output_delay {*}$core_outside -min 0   [get_ports loc_ready]

# Replay port
set_input_delay  {*}$core_outside -max 445 [get_ports rep_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports rep_ready]
set_output_delay {*}$core_outside -max 445 [get_ports {rep_valid rep_data[*] rep_last rep_lost}]
set_output_delay {*}$core_outside -min 0   [get_ports {rep_valid rep_data[*] rep_last rep_lost}]

# Credit port
set_output_delay {*}$core_outside -max 445 [get_ports {crd_valid crd_src[*] crd_batch crd_flits[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {crd_valid crd_src[*] crd_batch crd_flits[*]}]

# ===========================================================================
# APB ports
# ===========================================================================

set apb_outside [at_mean_arrival apb_clk]
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]

set_input_delay  {*}$apb_outside -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ===========================================================================
# Scan ports
# ===========================================================================

# The chains carry no data in this mode, so each end is timed against the
# domain that the chain starts or ends in. A partition's chain 0 holds its
# lane flip-flops, and every other chain runs from core to APB flip-flops.
for {set chain 0} {$chain < 18} {incr chain} {
  if {$chain < 16 && $chain % 2 == 0} {
    set chain_start lane_rclk_[expr {$chain / 2}]
    set chain_end   lane_rclk_[expr {$chain / 2}]
  } else {
    set chain_start core_clk
    set chain_end   apb_clk
  }
  set_input_delay  {*}[at_mean_arrival $chain_start] -max 100.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}[at_mean_arrival $chain_start] -min 0.0   [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}[at_mean_arrival $chain_end]   -max 100.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}[at_mean_arrival $chain_end]   -min 0.0   [get_ports "scan_out\[$chain\]"]
}

# The scan inputs carry no data in this mode: every flip-flop that they
# reach takes its D input, since scan_en is held at 0. The partition's
# functional constraints hold its scan_in ports at 0, so its functional
# view has no arc from them, and the top cuts the same paths here (run
# top-route-10: flat timing alone timed them, and missed by 17.9 ps at SS).
# The top cuts them by a false path rather than by case analysis, so that
# the resizer still repairs the scan_in nets, which shift mode times. make
# scan-d-proof shows, on the netlists and the library, that each scan_in
# port reaches only scan inputs of scan flip-flops whose scan enable is 0
# in this mode, and that those flip-flops then ignore it. The early check
# reads the netlist before the scan swap, in which no scan_in reaches a
# flip-flop, so the exception would match no path there.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops] > 0} {
  set_false_path -from [get_ports scan_in*]
}

# The scan clock reaches only deselected mux inputs in this mode
set_input_delay {*}$core_outside -max 100.0 [get_ports scan_clk]
set_input_delay {*}$core_outside -min 0.0   [get_ports scan_clk]

# Each of the top's own chains passes from its core flip-flops to its APB
# flip-flops through a lockup latch on the core clock. The latch feeds only
# the scan input of the chain's first APB flip-flop, which this mode never
# selects, so the path is bounded like the other core-to-APB crossings.
# Scan stitching inserts the latches, so the synthesized netlist has none.
set top_lockups [get_cells -quiet {scan_lockup_16 scan_lockup_17}]
if {[llength $top_lockups]} {
  set_max_delay 888.9 -ignore_clock_latency -from $top_lockups -to [get_clocks apb_clk]
  # Lockup latches: shift data only, held by scan_en in this mode
  set_false_path -hold -from $top_lockups -to [get_clocks apb_clk]
}

# ===========================================================================
# Resets
# ===========================================================================

# Reset inputs are asserted asynchronously and released through the
# synchronizers of their own domain. Each keeps a port delay on its own
# clock, is bounded to one period of that clock and leaves its hold to the
# synchronizer.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 888.9 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# APB reset, released into apb_clk, with the budget of the APB inputs
set_input_delay {*}$apb_outside -max 4000 [get_ports apb_rst_n]
set_input_delay {*}$apb_outside -min 0    [get_ports apb_rst_n]
set_max_delay 10000 -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# Lane resets, released inside each partition on its recovered clock
for {set lane 0} {$lane < 8} {incr lane} {
  set_input_delay -clock lane_rclk_$lane 0 [get_ports "lane_rst_n\[$lane\]"]
}
set_max_delay 999.7 -from [get_ports lane_rst_n*]
set_false_path -hold -from [get_ports lane_rst_n*]

# ===========================================================================
# Crossings between core and APB
# ===========================================================================

# First synchronizer stages of one domain, reset synchronizers aside. The
# scan swap feeds each flop's SI from its D net, so the bound applies to
# the flop as a whole.
proc first_stages {clock} {
  set stages {}
  foreach flop [all_registers -clock [get_clocks $clock] -cells] {
    set name [get_full_name $flop]
    if {[string match {*.stage1_reg*} $name] && ![string match {*.u_sync.stage1_reg*} $name]} {
      lappend stages $flop
    }
  }
  return $stages
}

# Gray-coded counters change one bit per step. A bound of 200 ps from the
# launching flip-flop, well inside the 450 ps limit, and a place for each
# counter beside its synchronizer keep the bits within the 100 ps skew
# limit at the first stage.
set gray_sources [get_cells {*.gray_count_reg*}]
set gray_stages  [get_cells {*.u_sync.stage1_reg*}]
set_max_delay 200 -ignore_clock_latency -from $gray_sources -to $gray_stages
set_false_path -hold -from $gray_sources -to $gray_stages

# Request, acknowledgement and level signals into the core domain. Each is a
# single bit into a two-flop synchronizer, bounded to one core period.
set core_stages [first_stages core_clk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks apb_clk] -to $core_stages
set_false_path -hold -from [get_clocks apb_clk] -to $core_stages

# Request, acknowledgement and level signals into the APB domain
set apb_stages [first_stages apb_clk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to $apb_stages
set_false_path -hold -from [get_clocks core_clk] -to $apb_stages

# Words handed over by request and acknowledgement stay unchanged from a
# cycle before the request until after the acknowledgement, two
# synchronizer delays at least, so one core period bounds them. The
# control and mark words go to the core.
set core_words [get_cells {*.transfer_data_reg*}]
set_max_delay 888.9 -ignore_clock_latency -from $core_words -to [get_clocks core_clk]
set_false_path -hold -from $core_words -to [get_clocks core_clk]

# The latency snapshot and the outcome of a mark go to the APB domain
set apb_words [get_cells {*.held_reg* *.mark_refused_core_reg}]
set_max_delay 888.9 -ignore_clock_latency -from $apb_words -to [get_clocks apb_clk]
set_false_path -hold -from $apb_words -to [get_clocks apb_clk]
