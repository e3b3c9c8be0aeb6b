# ============================================================================
# csu_top.toml: sign-off configuration of the CSU top level
# ============================================================================

include = ["signoff/csu_top.limits.toml", "signoff/csu_top.common.toml", "signoff/csu_top.$views.toml",
           "signoff/csu_top.rev$rev.toml"]
design  = "design.json"
name    = "csu_top-$rev"

# The partitions as routed blocks, or as boxes with their RTL's ports for an
# early run before they are laid out (-D views=boxes). Revision A, or the
# narrower revision B (-D rev=B), whose layout files stand in its own file.
[vars]
views = "partitions"
rev   = "A"
