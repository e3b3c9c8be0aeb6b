# ============================================================================
# csu_top.partitions.toml: the partitions as routed hardened blocks
# ============================================================================

# Each grade's top reads the partitions' runs of its own grade
[[macro]]
name   = "csu_slice"
lef    = "build/handoff/csu_slice/csu_slice.lef"
gds    = "build/handoff/csu_slice/csu_slice.gds"
report = "build/signoff/csu_slice$grade_run/report.json"
lib    = { slow = "build/handoff/csu_slice/csu_slice.SS.lib", typical = "build/handoff/csu_slice/csu_slice.TT.lib", fast = "build/handoff/csu_slice/csu_slice.FF.lib" }

[[macro]]
name   = "csu_packer"
lef    = "build/handoff/csu_packer/csu_packer.lef"
gds    = "build/handoff/csu_packer/csu_packer.gds"
report = "build/signoff/csu_packer$grade_run/report.json"
lib    = { slow = "build/handoff/csu_packer/csu_packer.SS.lib", typical = "build/handoff/csu_packer/csu_packer.TT.lib", fast = "build/handoff/csu_packer/csu_packer.FF.lib" }
