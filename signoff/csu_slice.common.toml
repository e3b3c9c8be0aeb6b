# ============================================================================
# csu_slice.common.toml: views, scan and macros of the slice
# ============================================================================

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
[files]
synth = "build/csu_slice/synth/csu_slice.v"
def   = "build/csu_slice/10_finish.def"
gds   = "build/csu_slice/10_finish.gds"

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
