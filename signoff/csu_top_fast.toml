# ============================================================================
# csu_top_fast.toml: sign-off of the CSU top level at 1.15 GHz
# ============================================================================

include = ["signoff/csu_top_fast.limits.toml", "signoff/csu_top.common.toml", "signoff/csu_top.$views.toml",
           "signoff/csu_top.rev$rev.toml", "signoff/csu.power_$power.toml"]
design  = "design.json"
name    = "csu_top_fast-$rev"

# The partitions as routed blocks, or as boxes with their RTL's ports for an
# early run before they are laid out (-D views=boxes). Revision A, or the
# narrower revision B (-D rev=B), whose layout files stand in its own file.
# Power and drop are judged at TT, or at SS with -D power=ss.
[vars]
views     = "partitions"
rev       = "A"
grade_run = "_fast"
power     = "tt"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/csu_top.func.sdc"]
vars = { CSU_GRADE = "1.15" }

[[mode]]
name = "shift"
sdc  = ["constraints/csu_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The locked bench takes its clock period from a plusarg, so the workload
# runs at this grade's period
[power]
workload = "test=workload +period_ns=0.8695"
