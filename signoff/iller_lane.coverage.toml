# ===========================================================================
# iller_lane.coverage.toml  Coverage exclusions of the lane
# ===========================================================================
# ===========================================================================
# partition.coverage.toml  Coverage exclusions of the 
# ===========================================================================
