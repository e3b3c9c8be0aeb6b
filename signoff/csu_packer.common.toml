# ============================================================================
# csu_packer.common.toml: scan, macros, framing bench and faults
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

# ----------------------------------------------------------------------------
# Framing bench
# ----------------------------------------------------------------------------
# The scalar beats' framing check runs through the whole block (Emblica-CSU
# interface specification, section 4.5)
[[extra_bench]]
top      = "framing_tb"
files    = ["rtl/csu_sync.sv",
           "rtl/csu_reset_sync.sv",
           "rtl/csu_sram_256x128.sv",
           "rtl/csu_sched_pick.sv",
           "rtl/csu_sched.sv",
           "rtl/csu_stop_ctrl.sv",
           "rtl/csu_mask_cache.sv",
           "rtl/csu_fill_engine.sv",
           "rtl/csu_hub.sv",
           "rtl/csu_req_stage.sv",
           "rtl/csu_ring_node.sv",
           "rtl/csu_cfg_cross.sv",
           "rtl/csu_status_cross.sv",
           "rtl/csu_slice_input.sv",
           "rtl/csu_slice_compress.sv",
           "rtl/csu_slice_compact.sv",
           "rtl/csu_slice_builder.sv",
           "rtl/csu_slice_staging.sv",
           "rtl/csu_slice.sv",
           "rtl/csu_top.sv",
           "rtl/models/fakeram_256x128.sv",
           "tb/csu_tb_pkg.sv",
           "tb/framing/framing_tb.sv"]
plusargs = ["+test=directed +data=tb/framing/data/directed",
            "+test=stalled +data=tb/framing/data/stalled",
            "+test=random +data=tb/framing/data/random",
            "+test=enable +data=tb/framing/data/enable",
            "+test=extra +data=tb/framing/data/extra",
            "+test=enable_open +data=tb/framing/data/enable_open",
            "+test=reset +data=tb/framing/data/reset"]

# ----------------------------------------------------------------------------
# AW queue bench
# ----------------------------------------------------------------------------
# Packer bursts while the write slave holds AWREADY for W (Emblica-CSU block
# specification, section 3.5)
[[extra_bench]]
top      = "aw_queue_tb"
files    = ["rtl/csu_pkg.sv",
            "rtl/csu_clock_gate.sv",
            "rtl/csu_sram_64x256.sv",
            "rtl/csu_packer_aligner.sv",
            "rtl/csu_packer_burst.sv",
            "rtl/csu_packer_entry.sv",
            "rtl/csu_packer_fifo.sv",
            "rtl/csu_packer_grant.sv",
            "rtl/csu_packer_header.sv",
            "rtl/csu_packer_response.sv",
            "rtl/csu_packer_staging.sv",
            "rtl/csu_packer.sv",
            "rtl/models/fakeram7_64x256.sv",
            "tb/aw_queue_tb.sv"]
plusargs = ["+test=alternate", "+test=random"]

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Faults of the framing check, each caught by the framing bench, and of the
# AW limit, caught by the AW queue bench

[[fault]]
patch   = "tests/faults/framing_popped_tag.patch"
command = "make check-framing-directed"
says    = "BENCH FAIL"

[[fault]]
patch   = "tests/faults/framing_clear.patch"
command = "make check-framing-directed"
says    = "BENCH FAIL"

[[fault]]
patch   = "tests/faults/framing_context.patch"
command = "make check-framing-directed"
says    = "BENCH FAIL"

[[fault]]
patch   = "tests/faults/framing_drop.patch"
command = "make check-framing-enable"
says    = "BENCH FAIL"

# The grant's AW limit back at 3, caught by the AW queue bench
[[fault]]
patch   = "tests/faults/aw_queue_limit.patch"
command = "make check-aw-queue-alternate"
says    = "BENCH FAIL"
