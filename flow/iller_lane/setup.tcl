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

# The core is sized from the cell area after the scan swap. The plan's
# 57 x 70 um sets the shape, so eight lanes and their channels stay within
# the width of the top.
set core_utilization 0.58
set core_aspect      [expr {70.0 / 57.0}]
set core_margin      1.08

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
# Reports
# ---------------------------------------------------------------------------

# The PHY holds lane_rxd for 40 ps only
set hold_inputs      lane_rxd*
