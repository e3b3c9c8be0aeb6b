# ============================================================================
# csu_packer.toml: packer partition sign-off at 1.06 GHz
# ============================================================================

include = ["signoff/csu_packer.limits.toml", "signoff/csu_packer.common.toml"]
design  = "designs/csu_packer.json"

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
vars = { CSU_GRADE = "1.06" }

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
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.566]
output_ns = [0.0, 0.566]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4
