# ============================================================================
# csu_top.toml: sign-off of the CSU top level at 1.06 GHz
# ============================================================================

include = ["signoff/csu_top.limits.toml", "signoff/csu_top.common.toml", "signoff/csu_top.$views.toml",
           "signoff/csu_top.rev$rev.toml"]
design  = "design.json"
name    = "csu_top-$rev"

# The partitions as routed blocks, or as boxes with their RTL's ports for an
# early run before they are laid out (-D views=boxes). Revision A, or the
# narrower revision B (-D rev=B), whose layout files stand in its own file.
[vars]
views     = "partitions"
rev       = "A"
grade_run = ""

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/csu_top.func.sdc"]
vars = { CSU_GRADE = "1.06" }

[[mode]]
name = "shift"
sdc  = ["constraints/csu_top.shift.sdc"]
