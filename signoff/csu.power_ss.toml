# ============================================================================
# csu.power_ss.toml: power and static drop at the SS corner
# ============================================================================

[power]
corner = "SS"
