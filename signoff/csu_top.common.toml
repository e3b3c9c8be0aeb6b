# ============================================================================
# csu_top.common.toml: budgets, crossings and macros of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Crossings and the raw resets are bounded to 2 ns
[timing]
max_delay_ns = 2.0

# The ring clock and the tester's clocks keep the core clock's uncertainty
[[timing.clock]]
name           = "*"
uncertainty_ns = [0.008, 0.028]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The register file, sequencer and AXI budgets are locked. The ring and the
# scan chains get half the period of their clock, and every port in shift
# half the shift period.
[[timing.port]]
name      = ["scan_in[22]", "scan_out[22]"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.472]
output_ns = [0.0, 0.472]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched after placement, and the RTL drives scan_out low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Configuration handshake, request and ring state from ring_clk to clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.request", "u_cfg.ring_alive"]
reason = "handshake levels, each held until the other side answers"

# Configuration handshake, acknowledge and copy request from clk to ring_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.acknowledge", "u_cfg.copy_wanted"]
reason = "handshake levels, each held until the other side answers"

# Configuration copy, held from the request until the acknowledge falls
[[crossing]]
scheme = "qualified"
from   = ["u_cfg.transfer_save_base", "u_cfg.transfer_mask_base", "u_cfg.transfer_enable", "u_cfg.transfer_invalidate"]
reason = "held data, whose copy clock gate and invalidate follow the synchronized request"

# Status handshake, request from clk to ring_clk and acknowledge back
[[crossing]]
scheme = "synchroniser"
from   = ["u_status.request", "u_status.acknowledge"]
reason = "handshake levels, each held until the other side answers"

# Configuration handshake, the core side's out-of-reset level to ring_clk
[[crossing]]
scheme = "reset"
from   = ["u_cfg.core_alive"]
reason = "a level that is low while the core side is in reset and high after; the ring side abandons an open transfer while it reads low"

# Busy bits, one level per SIMD
[[crossing]]
scheme = "synchroniser"
from   = ["u_hub.u_stop.busy"]
reason = "each bit is a level that stays for the whole save of a wave"

# Status update, held from the request until the acknowledge falls
[[crossing]]
scheme = "qualified"
from   = ["u_status.update_count", "u_status.update_wave_error", "u_status.update_mask_error"]
reason = "held data, read on the ring side only in the cycle after the synchronized request"

# Scan data in the functional mode
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_packer.scan_in", "u_slice*.scan_in"]
modes  = ["func"]
reason = "scan data are read only in the shift mode, where they are timed; in func they have no setup check and nothing reads them"

# Reset synchronizers, functional mode
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset enters its own two-flop synchronizer"

# Reset synchronizers bypassed in test
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses both synchronizers, and the tester holds the resets steady while it shifts"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model of this macro is an empty stub
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# The partitions' SRAMs, as they appear inside the hardened blocks
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["axr_arid", "axr_arlen", "axr_arsize", "axr_arburst", "axr_arcache", "axr_arprot",
          "axr_araddr[0]", "axr_araddr[1]", "axr_araddr[2]", "axr_araddr[3]", "axr_araddr[4]",
          "axw_awid", "axw_awsize", "axw_awburst", "axw_awcache", "axw_awprot",
          "axw_awlen[4]", "axw_awlen[5]", "axw_awlen[6]", "axw_awlen[7]",
          "axw_awaddr[0]", "axw_awaddr[1]", "axw_awaddr[2]", "axw_awaddr[3]", "axw_awaddr[4]", "axw_awaddr[5]"]
reason = "fixed AXI attributes (ID 0, INCR, normal non-cacheable), 32-byte aligned mask reads, 64-byte aligned bursts of at most 16 beats, as the interface specification gives them"

[[allow]]
what   = "unread_input"
names  = ["axr_rid", "axw_bid", "axr_rresp[0]"]
reason = "every transfer uses ID 0 and responses return in order; RRESP bit 0 only tells OKAY from EXOKAY, both passes"

# ----------------------------------------------------------------------------
# Framing bench
# ----------------------------------------------------------------------------
# The scalar beats' framing check through the whole block (Emblica-CSU
# interface specification, section 4.5)
[[extra_bench]]
top      = "framing_tb"
files    = ["tb/csu_tb_pkg.sv",
            "tb/framing/framing_tb.sv"]
plusargs = ["+test=directed +data=tb/framing/data/directed",
            "+test=stalled +data=tb/framing/data/stalled",
            "+test=random +data=tb/framing/data/random",
            "+test=enable +data=tb/framing/data/enable",
            "+test=extra +data=tb/framing/data/extra",
            "+test=enable_open +data=tb/framing/data/enable_open",
            "+test=reset +data=tb/framing/data/reset"]

# Bit 0 of the packer's scan_out driven high in the RTL, caught at the top's
# scan_out[16] by the framing bench's RTL runs (Emblica-CSU interface
# specification, section 2.1)
[[fault]]
patch   = "tests/faults/packer_scan_out.patch"
command = "make check-framing-directed"
says    = "FAIL scan_out is 00000010000000000000000"
