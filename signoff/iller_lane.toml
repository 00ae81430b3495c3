# ===========================================================================
# iller_lane.toml  Sign-off configuration of the lane partition
# ===========================================================================

include = ["signoff/iller_lane.limits.toml", "signoff/iller_lane.coverage.toml"]
design  = "designs/iller_lane.json"

[files]
synth = "build/iller_lane/1_synth.v"
odb   = "build/iller_lane/6_final.odb"
gds   = "build/iller_lane/6_final.gds"

# The bench holds the whole block, whose SRAMs are the kit's
[[macro]]
name = "fakeram_256x64"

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
# A flip-flop stands on both sides of the deskew and register buses. Of the
# core period less 26.7 ps of uncertainty and 100 ps of skew, the lane keeps
# 150 ps and the external delay is 712.2 ps; of the APB period less 300 ps of
# uncertainty, the lane keeps 2.0 ns and the external delay is 7.7 ns
# (specification, section 8.5).
[[timing.port]]
name     = ["lane_rxd*"]                # valid 350 ps after lane_rclk at the pin, held 40 ps
modes    = ["func"]
input_ns = [0.040, 0.350]
against  = "pin"

[[timing.port]]
name      = ["dsk_*", "core_rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.7122]
output_ns = [0.0, 0.7122]

[[timing.port]]
name      = ["reg_*", "apb_rst_n"]
modes     = ["func"]
input_ns  = [0.0, 7.7]
output_ns = [0.0, 7.7]

# The tester reads the scan outputs in shift mode only. In the functional
# mode they need only settle within the cycle of their chain's last clock.
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.1]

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

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the lane's only writable register, LANE_CONTROL, has its fields in bits 2:0 of the 32-bit register bus"

[[allow]]
what   = "constant_output"
names  = ["reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "every lane register and counter is 16 bits or less, so the upper half of the 32-bit read bus is always 0"

[[allow]]
what   = "latch"
names  = ["scan_lockup_1"]
reason = "lockup latch of scan chain 1, on the core clock and open while it is low, between the core and the APB flip-flops"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_elastic.write_gray_reg", "u_elastic.read_gray_reg"]
gated_by = ["u_clock.write_reset_delay_reg[3]", "u_clock.core_half_rst_n_reg"]
reason = "elastic buffer pointers, Gray-coded, each into a two-flop synchronizer of the reading clock, the read pointer's on the ungated lane clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.u_prbs_error_words.gray_count_reg", "u_registers.u_prbs_error_bits.gray_count_reg", "u_registers.u_bad_blocks.gray_count_reg", "u_registers.u_bad_blocks.binary_count_reg[15]"]
gated_by = ["u_registers.u_lane_status_sync.stage2_reg[3]"]
reason = "lane error counters, Gray-coded on the lane clock, into two-flop synchronizers on the APB clock; the top bit of a Gray count equals that of its binary count, and synthesis kept the binary register for it in one counter"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock.lane_half_rst_n_reg", "u_clock.write_reset_delay_reg[3]", "u_deskew.overflow_reg", "u_elastic.overflow_reg", "u_prbs.prbs_lock_reg", "u_registers.lane_enable_reg", "u_registers.update_acknowledge_lane_reg", "u_registers.update_request_reg"]
reason = "single-bit levels (lane status, lane half reset state, control request and acknowledgement), each into a two-flop synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_registers.lane_locked_reg"]
gated_by = ["u_clock.core_half_rst_n_reg"]
reason   = "lane lock status into a two-flop synchronizer on the core clock, held clear while the core half is in reset so that a lane whose clock has not started reads as unlocked"

[[crossing]]
scheme = "qualified"
from   = ["u_elastic.memory_reg"]
to     = ["u_elastic.pop_entry_reg"]
reason = "elastic buffer words, read on the core clock only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.update_payload_reg"]
to     = ["u_registers.lane_enable_reg", "u_registers.lane_reset_request_reg", "u_registers.prbs_mode_reg"]
reason = "lane control payload, held from before the request until the acknowledgement, loaded once the synchronized request arrives"

[[crossing]]
scheme = "reset"
from   = ["lane_rst_n"]
modes  = ["func"]
reason = "PHY lane reset, asserted asynchronously and released through the lane's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_clock.core_domain_rst_n_reg", "u_clock.apb_domain_rst_n_reg"]
modes  = ["func"]
reason = "core and APB domain resets, which also clear the lane half of each crossing through reset synchronizers on the lane clock"
