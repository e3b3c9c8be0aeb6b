# ============================================================================
# csu_packer_eco.toml: sign-off of the packer's framing ECO
# ============================================================================

include = ["signoff/csu_packer.limits.toml", "signoff/csu_packer.common.toml"]
design  = "designs/csu_packer_eco.json"
name    = "csu_packer-eco"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The netlist of the changed RTL is the reference of the equivalence check
[files]
synth = "build/eco/csu_packer/synth/csu_packer.v"
def   = "build/eco/csu_packer/10_finish.def"
gds   = "build/eco/csu_packer/10_finish.gds"

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
# Release 1.1's final packer. The six new registers join existing clock
# nets, and the fillers in the sites that the new cells take are removed.
[frozen]
start  = "build/csu_packer/10_finish.def"
keep   = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_header.u_scalar.g_slot*.tag_q*", "u_aligner.frame_store*"]
reason = "the framing check adds the scalar slots' last flags and one framing flag a context, each a sink of the clock leaf that serves its neighbours"

# Bounds from the ECO plan: 35 cells of the patch and at most 5 of repair,
# no cell of release 1.1 moved, resized or removed
[[goal]]
figure = "cells_added"
max    = 40

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# ----------------------------------------------------------------------------
# Framing bench
# ----------------------------------------------------------------------------
[[extra_bench]]
top      = "framing_tb"
files    = ["build/eco/rtl/csu_sync.sv",
           "build/eco/rtl/csu_reset_sync.sv",
           "build/eco/rtl/csu_sram_256x128.sv",
           "build/eco/rtl/csu_sched_pick.sv",
           "build/eco/rtl/csu_sched.sv",
           "build/eco/rtl/csu_stop_ctrl.sv",
           "build/eco/rtl/csu_mask_cache.sv",
           "build/eco/rtl/csu_fill_engine.sv",
           "build/eco/rtl/csu_hub.sv",
           "build/eco/rtl/csu_req_stage.sv",
           "build/eco/rtl/csu_ring_node.sv",
           "build/eco/rtl/csu_cfg_cross.sv",
           "build/eco/rtl/csu_status_cross.sv",
           "build/eco/rtl/csu_slice_input.sv",
           "build/eco/rtl/csu_slice_compress.sv",
           "build/eco/rtl/csu_slice_compact.sv",
           "build/eco/rtl/csu_slice_builder.sv",
           "build/eco/rtl/csu_slice_staging.sv",
           "build/eco/rtl/csu_slice.sv",
           "build/eco/rtl/csu_top.sv",
           "build/eco/rtl/models/fakeram_256x128.sv",
           "tb/csu_tb_pkg.sv",
           "eco/tb/framing_tb.sv"]
plusargs = ["+test=directed +data=eco/tb/data/directed", "+test=stalled +data=eco/tb/data/stalled",
            "+test=random +data=eco/tb/data/random", "+test=enable +data=eco/tb/data/enable"]

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Mutants of the framing check in the changed RTL, each caught by the bench
[[fault]]
patch   = "eco/faults/framing_popped_tag.patch"
build   = "make eco-rtl"
command = "make check-framing-directed"
says    = "BENCH FAIL"

[[fault]]
patch   = "eco/faults/framing_clear.patch"
build   = "make eco-rtl"
command = "make check-framing-directed"
says    = "BENCH FAIL"

[[fault]]
patch   = "eco/faults/framing_context.patch"
build   = "make eco-rtl"
command = "make check-framing-directed"
says    = "BENCH FAIL"

[[fault]]
patch   = "eco/faults/framing_drop.patch"
build   = "make eco-rtl"
command = "make check-framing-enable"
says    = "BENCH FAIL"
