# ============================================================================
# csu_top_eco.revA.toml: layout files of revision A with the framing ECO
# ============================================================================

[files]
synth = "build/csu_top/synth/csu_top.v"
def   = "build/eco/csu_top/10_finish.def"
gds   = "build/eco/csu_top/10_finish.gds"

# Release 1.1's final top of this revision. Its DEF is release 1.2's to the
# byte, which the command refuses as a start, so the netlist is the start
# here, and make check-eco-top-unchanged holds the DEF, with placement, pins,
# outline and wiring, to release 1.1's.
[frozen]
start  = "build/csu_top/10_finish.v"
keep   = ["ports", "netlist", "clock_tree", "logic"]
reason = "the framing ECO changes the packer alone"
