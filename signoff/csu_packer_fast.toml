# ============================================================================
# csu_packer_fast.toml: packer partition sign-off at 1.15 GHz
# ============================================================================

include = ["signoff/csu_packer_fast.limits.toml", "signoff/csu_packer.common.toml", "signoff/csu.power_$power.toml"]
design  = "designs/csu_packer.json"
name    = "csu_packer_fast"

# Power and drop are judged at TT, or at SS with -D power=ss
[vars]
power = "tt"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
[files]
synth = "build/csu_packer/synth/csu_packer.v"
def   = "build/csu_packer/10_finish.def"
gds   = "build/csu_packer/10_finish.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/csu_packer.func.sdc"]
vars = { CSU_GRADE = "1.15" }

[[mode]]
name = "shift"
sdc  = ["constraints/csu_packer.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The outside takes 60% of the period at every packer port, and the top's
# AXI budget and 100 ps more to cross the hub at the AXI write port
# (Emblica-CSU block specification, section 11.2).
[[timing.port]]
name      = ["axw_*"]
modes     = ["func"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.560]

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
