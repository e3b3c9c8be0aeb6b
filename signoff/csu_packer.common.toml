# ============================================================================
# csu_packer.common.toml: scan, macros and structure of the packer
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester's clock in shift keeps the functional uncertainty
[[timing.clock]]
name           = "*"
modes          = ["shift"]
uncertainty_ns = [0.008, 0.028]

# ----------------------------------------------------------------------------
# Port budgets in shift
# ----------------------------------------------------------------------------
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
