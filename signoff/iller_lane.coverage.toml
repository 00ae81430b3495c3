# ===========================================================================
# iller_lane.coverage.toml  Coverage exclusions of the lane partition
# ===========================================================================

[[coverage.exclude]]
module = "lane_registers"
text   = ["default:          read_value = 32'd0;"]
reason = "the top's APB block forwards only lane words 0 to 4 on reg_addr and ends every other lane address with pslverr, so no other word address reaches the partition"
