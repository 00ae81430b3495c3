# ===========================================================================
# iller_lane.toml  Sign-off configuration of the lane partition
# ===========================================================================

include = "signoff/iller_lane.limits.toml"
design  = "designs/iller_lane.json"

[files]
synth = "build/iller_lane/1_synth.v"
odb   = "build/iller_lane/6_final.odb"
gds   = "build/iller_lane/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/iller_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iller_lane.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# A flip-flop stands on both sides of the deskew and register buses. The top's
# wire and register take two thirds of the period, the lane one third.
[[timing.port]]
name     = ["lane_rxd*"]                # valid 350 ps after lane_rclk at the pin, held 40 ps
modes    = ["func"]
input_ns = [0.040, 0.350]
against  = "pin"

[[timing.port]]
name      = ["dsk_*", "core_rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.593]
output_ns = [0.0, 0.593]

[[timing.port]]
name      = ["reg_*", "apb_rst_n"]
modes     = ["func"]
input_ns  = [0.0, 6.667]
output_ns = [0.0, 6.667]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flip-flop for a scan flip-flop and stitches the chains after synthesis"
