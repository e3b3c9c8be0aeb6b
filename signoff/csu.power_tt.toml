# ============================================================================
# csu.power_tt.toml: power and static drop at the TT corner
# ============================================================================

[power]
corner = "TT"
