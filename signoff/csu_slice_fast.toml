# ============================================================================
# csu_slice_fast.toml: slice partition sign-off at 1.15 GHz
# ============================================================================

include = ["signoff/csu_slice_fast.limits.toml", "signoff/csu_slice.common.toml", "signoff/csu.power_$power.toml"]
design  = "designs/csu_slice.json"
name    = "csu_slice_fast"

# Power and drop are judged at TT, or at SS with -D power=ss
[vars]
power = "tt"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/csu_slice.func.sdc"]
vars = { CSU_GRADE = "1.15" }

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
input_ns  = [0.0, 0.522]
output_ns = [0.0, 0.522]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The locked bench takes its clock period from a plusarg, so the workload
# runs at this grade's period
[power]
workload = "test=workload +period_ns=0.8695"
