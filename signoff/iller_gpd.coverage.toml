# ===========================================================================
# iller_gpd.coverage.toml  Coverage exclusions of the top level
# ===========================================================================

[[coverage.exclude]]
module = "gpd_deskew"
text   = ["default: begin"]
reason = "the link state register is reset to ALIGN and only ever loaded with ALIGN, VERIFY or RUNNING, so its fourth code never occurs"

[[coverage.exclude]]
module = "lane_registers"
text   = ["default:          read_value = 32'd0;"]
reason = "the APB block forwards only lane words 0 to 4 on reg_addr and ends every other lane address with pslverr, so no other word address reaches a lane"
