# ============================================================================
# csu_slice.toml: slice partition sign-off at 1.06 GHz
# ============================================================================

include = ["signoff/csu_slice.limits.toml", "signoff/csu_slice.common.toml"]
design  = "designs/csu_slice.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/csu_slice.func.sdc"]
vars = { CSU_GRADE = "1.06" }

[[mode]]
name = "shift"
sdc  = ["constraints/csu_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The outside takes 60% of the period at every slice port (Emblica-CSU block
# specification, section 11.2).
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.566]
output_ns = [0.0, 0.566]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4
