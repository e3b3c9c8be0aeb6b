# ============================================================================
# csu_top.partitions.toml: the partitions as routed hardened blocks
# ============================================================================

[[macro]]
name = "csu_slice"
lef  = "build/csu_slice/10_finish.lef"
gds  = "build/csu_slice/10_finish.gds"
lib  = { slow = "build/csu_slice/10_finish.SS.lib", typical = "build/csu_slice/10_finish.TT.lib", fast = "build/csu_slice/10_finish.FF.lib" }

[[macro]]
name = "csu_packer"
lef  = "build/csu_packer/10_finish.lef"
gds  = "build/csu_packer/10_finish.gds"
lib  = { slow = "build/csu_packer/10_finish.SS.lib", typical = "build/csu_packer/10_finish.TT.lib", fast = "build/csu_packer/10_finish.FF.lib" }
