# ============================================================================
# csu_top_eco.toml: sign-off of the tops with the framing ECO
# ============================================================================

include = ["signoff/csu_top.limits.toml", "signoff/csu_top.common.toml", "signoff/csu_top_eco.partitions.toml",
           "signoff/csu_top_eco.rev$rev.toml"]
design  = "designs/csu_top_eco.json"
name    = "csu_top-eco-$rev"

# Revision A, or revision B (-D rev=B)
[vars]
rev = "A"

# ----------------------------------------------------------------------------
# Framing bench
# ----------------------------------------------------------------------------
[[extra_bench]]
top      = "framing_tb"
files    = ["tb/csu_tb_pkg.sv",
           "eco/tb/framing_tb.sv"]
plusargs = ["+test=directed +data=eco/tb/data/directed", "+test=stalled +data=eco/tb/data/stalled",
            "+test=random +data=eco/tb/data/random", "+test=enable +data=eco/tb/data/enable"]
