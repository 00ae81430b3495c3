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

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Chains 0 to 15 belong to the partitions and are wired in the RTL. The
# top's own chains, 16 and 17, are stitched by the flow.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in[16]", "scan_in[17]", "scan_out[16]", "scan_out[17]"]
stage  = "layout"
reason = "the flow swaps the top's flip-flops for scan flip-flops and stitches chains 16 and 17 after placement"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_16", "scan_lockup_17"]
reason = "lockup latches of scan chains 16 and 17, on the core clock and open while it is low, between the core and the APB flip-flops"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB registers are 32-bit words at word addresses, so the byte offset in the two low address bits is never read"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.u_crc_errors.gray_count_reg", "u_apb.u_lost_batches.gray_count_reg", "u_apb.u_link_losses.gray_count_reg", "u_apb.u_header_errors.gray_count_reg", "u_apb.u_next_sequence.gray_count_reg"]
gated_by = ["u_apb.u_counter_reset.u_reset_request_sync.stage2_reg"]
reason = "top status counters and NEXT_SEQUENCE, Gray-coded on the core clock, each bit into a two-flop synchronizer on the APB clock, which the synchronized counter reset clears"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.u_control.request_level_reg", "u_apb.u_control.ack_level_reg", "u_apb.u_mark_lost.request_level_reg", "u_apb.u_mark_lost.ack_level_reg", "u_apb.u_latency.request_level_reg", "u_apb.u_latency.ack_level_reg", "u_apb.u_counter_reset.reset_request_reg", "u_apb.u_counter_reset.u_reset_request_sync.stage2_reg"]
reason = "request and acknowledgement levels of the CONTROL, MARK_LOST and LATENCY transfers and of the counter reset, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.u_control.data_reg", "u_deskew.link_up_reg", "u_clock.u_apb_reset.stage2_reg"]
reason = "levels that change seldom (the die number that the core applies, link up, the APB domain's reset state), each bit into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_control.transfer_data_reg", "u_apb.u_mark_lost.transfer_data_reg"]
to     = ["u_apb.u_control.data_reg", "u_apb.u_mark_lost.data_reg"]
reason = "CONTROL and MARK_LOST payloads, held on the APB clock from before the request until the acknowledgement, loaded on the core clock once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_latency.held_reg", "u_apb.mark_refused_core_reg"]
to     = ["u_apb.u_latency.value_out_reg", "u_apb.mark_refused_reg"]
reason = "the LATENCY snapshot and the outcome of a mark, held on the core clock until acknowledged, loaded on the APB clock once the synchronized handshake arrives"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "core and APB resets, asserted asynchronously and released through the reset synchronizer of their own domain"

[[crossing]]
scheme = "other"
from   = ["lane_rst_n"]
modes  = ["func"]
reason = "PHY lane resets, each taken straight to the lane_rst_n pin of its partition, which releases it through its own reset synchronizer on the lane clock. The partition's own run checks that synchronizer."

[[crossing]]
scheme = "static"
from   = ["u_lane*.reg_rdata[16]", "u_lane*.reg_rdata[17]", "u_lane*.reg_rdata[18]", "u_lane*.reg_rdata[19]", "u_lane*.reg_rdata[20]", "u_lane*.reg_rdata[21]", "u_lane*.reg_rdata[22]", "u_lane*.reg_rdata[23]", "u_lane*.reg_rdata[24]", "u_lane*.reg_rdata[25]", "u_lane*.reg_rdata[26]", "u_lane*.reg_rdata[27]", "u_lane*.reg_rdata[28]", "u_lane*.reg_rdata[29]", "u_lane*.reg_rdata[30]", "u_lane*.reg_rdata[31]"]
reason = "the upper half of each partition's register read bus is constant 0, because every lane register is 16 bits or less, so its view gives those pins no clock"

# ---------------------------------------------------------------------------
# Supply bumps
# ---------------------------------------------------------------------------
# The bumps of each rail stand 43.2 um apart along a row, every fourth M9
# strap pair, and 50 um apart between rows, with the two rails staggered.
# Over the SRAM row, which draws over half the top's power, each rail has a
# bump at every second pair, 21.6 um apart. Each bump's 16 um pad feeds
# three points on the M9 strap beneath it.
[power.sources]
VDD = [
  ["M9",  30.96,  32.56], ["M9",  30.96,  38.56], ["M9",  30.96,  44.56],
  ["M9",  74.16,  32.56], ["M9",  74.16,  38.56], ["M9",  74.16,  44.56],
  ["M9", 117.36,  32.56], ["M9", 117.36,  38.56], ["M9", 117.36,  44.56],
  ["M9", 160.56,  32.56], ["M9", 160.56,  38.56], ["M9", 160.56,  44.56],
  ["M9", 203.76,  32.56], ["M9", 203.76,  38.56], ["M9", 203.76,  44.56],
  ["M9", 246.96,  32.56], ["M9", 246.96,  38.56], ["M9", 246.96,  44.56],
  ["M9", 290.16,  32.56], ["M9", 290.16,  38.56], ["M9", 290.16,  44.56],
  ["M9", 333.36,  32.56], ["M9", 333.36,  38.56], ["M9", 333.36,  44.56],
  ["M9", 376.56,  32.56], ["M9", 376.56,  38.56], ["M9", 376.56,  44.56],
  ["M9", 419.76,  32.56], ["M9", 419.76,  38.56], ["M9", 419.76,  44.56],
  ["M9", 462.96,  32.56], ["M9", 462.96,  38.56], ["M9", 462.96,  44.56],
  ["M9", 506.16,  32.56], ["M9", 506.16,  38.56], ["M9", 506.16,  44.56],
  ["M9",  52.56,  32.56], ["M9",  52.56,  38.56], ["M9",  52.56,  44.56],
  ["M9",  95.76,  32.56], ["M9",  95.76,  38.56], ["M9",  95.76,  44.56],
  ["M9", 138.96,  32.56], ["M9", 138.96,  38.56], ["M9", 138.96,  44.56],
  ["M9", 182.16,  32.56], ["M9", 182.16,  38.56], ["M9", 182.16,  44.56],
  ["M9", 225.36,  32.56], ["M9", 225.36,  38.56], ["M9", 225.36,  44.56],
  ["M9", 268.56,  32.56], ["M9", 268.56,  38.56], ["M9", 268.56,  44.56],
  ["M9", 311.76,  32.56], ["M9", 311.76,  38.56], ["M9", 311.76,  44.56],
  ["M9", 354.96,  32.56], ["M9", 354.96,  38.56], ["M9", 354.96,  44.56],
  ["M9", 398.16,  32.56], ["M9", 398.16,  38.56], ["M9", 398.16,  44.56],
  ["M9", 441.36,  32.56], ["M9", 441.36,  38.56], ["M9", 441.36,  44.56],
  ["M9",  30.96,  82.56], ["M9",  30.96,  88.56], ["M9",  30.96,  94.56],
  ["M9",  74.16,  82.56], ["M9",  74.16,  88.56], ["M9",  74.16,  94.56],
  ["M9", 117.36,  82.56], ["M9", 117.36,  88.56], ["M9", 117.36,  94.56],
  ["M9", 160.56,  82.56], ["M9", 160.56,  88.56], ["M9", 160.56,  94.56],
  ["M9", 203.76,  82.56], ["M9", 203.76,  88.56], ["M9", 203.76,  94.56],
  ["M9", 246.96,  82.56], ["M9", 246.96,  88.56], ["M9", 246.96,  94.56],
  ["M9", 290.16,  82.56], ["M9", 290.16,  88.56], ["M9", 290.16,  94.56],
  ["M9", 333.36,  82.56], ["M9", 333.36,  88.56], ["M9", 333.36,  94.56],
  ["M9", 376.56,  82.56], ["M9", 376.56,  88.56], ["M9", 376.56,  94.56],
  ["M9", 419.76,  82.56], ["M9", 419.76,  88.56], ["M9", 419.76,  94.56],
  ["M9", 462.96,  82.56], ["M9", 462.96,  88.56], ["M9", 462.96,  94.56],
  ["M9", 506.16,  82.56], ["M9", 506.16,  88.56], ["M9", 506.16,  94.56],
  ["M9",  30.96, 132.56], ["M9",  30.96, 138.56], ["M9",  30.96, 144.56],
  ["M9",  74.16, 132.56], ["M9",  74.16, 138.56], ["M9",  74.16, 144.56],
  ["M9", 117.36, 132.56], ["M9", 117.36, 138.56], ["M9", 117.36, 144.56],
  ["M9", 160.56, 132.56], ["M9", 160.56, 138.56], ["M9", 160.56, 144.56],
  ["M9", 203.76, 132.56], ["M9", 203.76, 138.56], ["M9", 203.76, 144.56],
  ["M9", 246.96, 132.56], ["M9", 246.96, 138.56], ["M9", 246.96, 144.56],
  ["M9", 290.16, 132.56], ["M9", 290.16, 138.56], ["M9", 290.16, 144.56],
  ["M9", 333.36, 132.56], ["M9", 333.36, 138.56], ["M9", 333.36, 144.56],
  ["M9", 376.56, 132.56], ["M9", 376.56, 138.56], ["M9", 376.56, 144.56],
  ["M9", 419.76, 132.56], ["M9", 419.76, 138.56], ["M9", 419.76, 144.56],
  ["M9", 462.96, 132.56], ["M9", 462.96, 138.56], ["M9", 462.96, 144.56],
  ["M9", 506.16, 132.56], ["M9", 506.16, 138.56], ["M9", 506.16, 144.56],
]
VSS = [
  ["M9",  49.36,   7.56], ["M9",  49.36,  13.56], ["M9",  49.36,  19.56],
  ["M9",  92.56,   7.56], ["M9",  92.56,  13.56], ["M9",  92.56,  19.56],
  ["M9", 135.76,   7.56], ["M9", 135.76,  13.56], ["M9", 135.76,  19.56],
  ["M9", 178.96,   7.56], ["M9", 178.96,  13.56], ["M9", 178.96,  19.56],
  ["M9", 222.16,   7.56], ["M9", 222.16,  13.56], ["M9", 222.16,  19.56],
  ["M9", 265.36,   7.56], ["M9", 265.36,  13.56], ["M9", 265.36,  19.56],
  ["M9", 308.56,   7.56], ["M9", 308.56,  13.56], ["M9", 308.56,  19.56],
  ["M9", 351.76,   7.56], ["M9", 351.76,  13.56], ["M9", 351.76,  19.56],
  ["M9", 394.96,   7.56], ["M9", 394.96,  13.56], ["M9", 394.96,  19.56],
  ["M9", 438.16,   7.56], ["M9", 438.16,  13.56], ["M9", 438.16,  19.56],
  ["M9", 481.36,   7.56], ["M9", 481.36,  13.56], ["M9", 481.36,  19.56],
  ["M9",  70.96,   7.56], ["M9",  70.96,  13.56], ["M9",  70.96,  19.56],
  ["M9", 114.16,   7.56], ["M9", 114.16,  13.56], ["M9", 114.16,  19.56],
  ["M9", 157.36,   7.56], ["M9", 157.36,  13.56], ["M9", 157.36,  19.56],
  ["M9", 200.56,   7.56], ["M9", 200.56,  13.56], ["M9", 200.56,  19.56],
  ["M9", 243.76,   7.56], ["M9", 243.76,  13.56], ["M9", 243.76,  19.56],
  ["M9", 286.96,   7.56], ["M9", 286.96,  13.56], ["M9", 286.96,  19.56],
  ["M9", 330.16,   7.56], ["M9", 330.16,  13.56], ["M9", 330.16,  19.56],
  ["M9", 373.36,   7.56], ["M9", 373.36,  13.56], ["M9", 373.36,  19.56],
  ["M9", 416.56,   7.56], ["M9", 416.56,  13.56], ["M9", 416.56,  19.56],
  ["M9", 459.76,   7.56], ["M9", 459.76,  13.56], ["M9", 459.76,  19.56],
  ["M9",  49.36,  57.56], ["M9",  49.36,  63.56], ["M9",  49.36,  69.56],
  ["M9",  92.56,  57.56], ["M9",  92.56,  63.56], ["M9",  92.56,  69.56],
  ["M9", 135.76,  57.56], ["M9", 135.76,  63.56], ["M9", 135.76,  69.56],
  ["M9", 178.96,  57.56], ["M9", 178.96,  63.56], ["M9", 178.96,  69.56],
  ["M9", 222.16,  57.56], ["M9", 222.16,  63.56], ["M9", 222.16,  69.56],
  ["M9", 265.36,  57.56], ["M9", 265.36,  63.56], ["M9", 265.36,  69.56],
  ["M9", 308.56,  57.56], ["M9", 308.56,  63.56], ["M9", 308.56,  69.56],
  ["M9", 351.76,  57.56], ["M9", 351.76,  63.56], ["M9", 351.76,  69.56],
  ["M9", 394.96,  57.56], ["M9", 394.96,  63.56], ["M9", 394.96,  69.56],
  ["M9", 438.16,  57.56], ["M9", 438.16,  63.56], ["M9", 438.16,  69.56],
  ["M9", 481.36,  57.56], ["M9", 481.36,  63.56], ["M9", 481.36,  69.56],
  ["M9",  49.36, 107.56], ["M9",  49.36, 113.56], ["M9",  49.36, 119.56],
  ["M9",  92.56, 107.56], ["M9",  92.56, 113.56], ["M9",  92.56, 119.56],
  ["M9", 135.76, 107.56], ["M9", 135.76, 113.56], ["M9", 135.76, 119.56],
  ["M9", 178.96, 107.56], ["M9", 178.96, 113.56], ["M9", 178.96, 119.56],
  ["M9", 222.16, 107.56], ["M9", 222.16, 113.56], ["M9", 222.16, 119.56],
  ["M9", 265.36, 107.56], ["M9", 265.36, 113.56], ["M9", 265.36, 119.56],
  ["M9", 308.56, 107.56], ["M9", 308.56, 113.56], ["M9", 308.56, 119.56],
  ["M9", 351.76, 107.56], ["M9", 351.76, 113.56], ["M9", 351.76, 119.56],
  ["M9", 394.96, 107.56], ["M9", 394.96, 113.56], ["M9", 394.96, 119.56],
  ["M9", 438.16, 107.56], ["M9", 438.16, 113.56], ["M9", 438.16, 119.56],
  ["M9", 481.36, 107.56], ["M9", 481.36, 113.56], ["M9", 481.36, 119.56],
  ["M9",  49.36, 157.56], ["M9",  49.36, 163.56], ["M9",  49.36, 169.56],
  ["M9",  92.56, 157.56], ["M9",  92.56, 163.56], ["M9",  92.56, 169.56],
  ["M9", 135.76, 157.56], ["M9", 135.76, 163.56], ["M9", 135.76, 169.56],
  ["M9", 178.96, 157.56], ["M9", 178.96, 163.56], ["M9", 178.96, 169.56],
  ["M9", 222.16, 157.56], ["M9", 222.16, 163.56], ["M9", 222.16, 169.56],
  ["M9", 265.36, 157.56], ["M9", 265.36, 163.56], ["M9", 265.36, 169.56],
  ["M9", 308.56, 157.56], ["M9", 308.56, 163.56], ["M9", 308.56, 169.56],
  ["M9", 351.76, 157.56], ["M9", 351.76, 163.56], ["M9", 351.76, 169.56],
  ["M9", 394.96, 157.56], ["M9", 394.96, 163.56], ["M9", 394.96, 169.56],
  ["M9", 438.16, 157.56], ["M9", 438.16, 163.56], ["M9", 438.16, 169.56],
  ["M9", 481.36, 157.56], ["M9", 481.36, 163.56], ["M9", 481.36, 169.56],
]
