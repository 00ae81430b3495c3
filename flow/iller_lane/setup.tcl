# ===========================================================================
# setup.tcl  Settings of the lane partition
# ===========================================================================

set design           iller_lane
set flow_sdc         [file join $project_dir constraints iller_lane.func.sdc]
set mode_sdcs        [list func  [file join $project_dir constraints iller_lane.func.sdc] \
                           shift [file join $project_dir constraints iller_lane.shift.sdc]]

# Modes that force the clock gates open, with the clock that reaches them
set forced_gate_clocks {shift scan_clk}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The outline is the one reached at the RTL freeze, 58 % of the core then,
# written as fixed numbers so that a later change of cell area leaves it
# in place. The plan's 57 x 70 um set its shape, so that eight lanes and
# their channels stay within the width of the top.
set core_utilization 0.58
set core_margin      1.08

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Global route repair works to 85 % of the slew and capacitance limits. The
# elastic buffer's read address nets drive about 94 read mux inputs each,
# and detailed routing took one from 315 ps on the global route's estimate
# to 346 ps at SS, over the 320 ps limit.
set grt_repair_margin 15

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# Synthesis keeps the top bit of the bad block counter's Gray code in the
# binary count, so that counter's cluster takes both registers.
set crossing_clusters {
  u_elastic.write_gray_reg*                      u_elastic.u_write_pointer_sync.stage1_reg*
  u_elastic.read_gray_reg*                       u_elastic.u_read_pointer_sync.stage1_reg*
  u_registers.u_prbs_error_words.gray_count_reg* u_registers.u_prbs_error_words.u_sync.stage1_reg*
  u_registers.u_prbs_error_bits.gray_count_reg*  u_registers.u_prbs_error_bits.u_sync.stage1_reg*
  u_registers.u_bad_blocks.*count_reg*           u_registers.u_bad_blocks.u_sync.stage1_reg*
}

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------

set signal_layers    M2-M6
set clock_layers     M4-M6
set pin_layer        M5
set pin_depth        0.192
set supply_pin_layer M6

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set tap_distance     25
set place_density    0.70

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Chain 0 takes the lane clock's flip-flops. Chain 1 takes the core ones,
# then a lockup latch, then the APB ones, because in the top's shift mode
# the core flip-flops see scan_clk after the whole core tree.
set scan_chains {
  0 {lane_rclk}
  1 {core_clk apb_clk}
}

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------

# Hold keeps a margin, because flat timing at the top sees the partition's
# paths against slightly different clock arrivals.
set setup_margin     10.0
set hold_margin      10.0

# Shift mode gets a hold repair of its own, since the lane flip-flops see
# scan_clk well after the core and APB ones. Its constraints hold scan_mode
# at 1, where OpenSTA passes no edge through the clock gate, so the repair
# lifts that case. lane_rclk stays at 0, which keeps the mux on scan_clk.
set hold_mode        shift
set hold_mode_free   {scan_mode}

# Insertion from the partition pin and skew (ps)
set clock_limits {
  lane_rclk {350.0 80.0}
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

# The PHY holds lane_rxd for 40 ps only
set hold_inputs      lane_rxd*
