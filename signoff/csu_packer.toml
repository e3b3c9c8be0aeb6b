# ============================================================================
# csu_packer.toml: sign-off configuration of the packer partition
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
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["sg_last"]
reason = "the header engine counts ceil(S/16) beats, so the last flag is only checked by an assertion"
