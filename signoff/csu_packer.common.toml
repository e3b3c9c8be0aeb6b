# ============================================================================
# csu_packer.common.toml: modes, budgets and macros of the packer
# ============================================================================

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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "declared with the partition's other test ports; the partition has no reset synchronizer for it to bypass"

[[allow]]
what   = "constant_output"
names  = ["axw_awaddr[0]", "axw_awaddr[1]", "axw_awaddr[2]", "axw_awaddr[3]", "axw_awaddr[4]", "axw_awaddr[5]"]
reason = "bursts start on a 64-byte line, so the low six address bits are 0"

[[allow]]
what   = "unread_input"
names  = ["axw_bresp[0]"]
reason = "BRESP bit 0 only tells OKAY from EXOKAY, both passes"
