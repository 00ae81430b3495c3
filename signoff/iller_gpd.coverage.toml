# ===========================================================================
# iller_gpd.coverage.toml  Coverage exclusions of the top
# ===========================================================================
# ===========================================================================
# level.coverage.toml  Coverage exclusions of the 
# ===========================================================================
