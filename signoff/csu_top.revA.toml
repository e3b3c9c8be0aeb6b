# ============================================================================
# csu_top.revA.toml: the top's layout files of revision A
# ============================================================================

[files]
synth = "build/csu_top/synth/csu_top.v"
def   = "build/csu_top/10_finish.def"
gds   = "build/csu_top/10_finish.gds"
