# ============================================================================
# csu_top.revB.toml: the top's layout files of revision B
# ============================================================================

[files]
synth = "build/csu_top/synth/csu_top.v"
def   = "build/csu_top/revB/10_finish.def"
gds   = "build/csu_top/revB/10_finish.gds"
