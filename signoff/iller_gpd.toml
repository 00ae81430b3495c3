# ===========================================================================
# iller_gpd.toml  Sign-off configuration of the top level
# ===========================================================================

include = ["signoff/iller_gpd.limits.toml", "signoff/iller_gpd.coverage.toml"]
design  = "designs/iller_gpd.json"
patience = 4

[files]
synth = "build/iller_gpd/1_synth.v"
odb   = "build/iller_gpd/6_final.odb"
gds   = "build/iller_gpd/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/iller_gpd.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iller_gpd.shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "iller_lane"
lef  = "build/iller_lane/views/iller_lane.lef"
gds  = "build/iller_lane/6_final.gds"
lib  = { slow = "build/iller_lane/views/iller_lane_ss.lib", typical = "build/iller_lane/views/iller_lane_tt.lib", fast = "build/iller_lane/views/iller_lane_ff.lib" }

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# Scan ports in functional mode: scan_mode and scan_en hold them out of
# every path the function uses, so they get a nominal 100 ps, as in the lane.
[[timing.port]]
name     = ["scan_in*", "scan_clk"]
modes    = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.1]
