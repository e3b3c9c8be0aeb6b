# ============================================================================
# csu_packer.toml: sign-off configuration of the packer partition
# ============================================================================

include = "signoff/csu_packer.limits.toml"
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

[[mode]]
name = "shift"
sdc  = ["constraints/csu_packer.shift.sdc"]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester's clock in shift keeps the functional uncertainty
[[timing.clock]]
name           = "*"
modes          = ["shift"]
uncertainty_ns = [0.008, 0.028]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The outside takes 60% of the period at every packer port, and the top's
# 500 ps and 100 ps more to cross the hub at the AXI write port (Emblica-CSU
# block specification, section 11.2).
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

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched after placement, and the RTL drives scan_out low"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model of this macro is an empty stub
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]
