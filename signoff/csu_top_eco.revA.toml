# ============================================================================
# csu_top_eco.revA.toml: layout files of revision A with the framing ECO
# ============================================================================

[files]
synth = "build/csu_top/synth/csu_top.v"
def   = "build/eco/csu_top/10_finish.def"
gds   = "build/eco/csu_top/10_finish.gds"

# Release 1.1's final top of this revision. Only the packer's own layout
# changes, inside its abstract, which is release 1.1's.
[frozen]
start  = "build/csu_top/10_finish.def"
keep   = ["netlist", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the framing ECO changes the packer alone"
