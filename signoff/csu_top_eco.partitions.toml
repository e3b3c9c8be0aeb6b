# ============================================================================
# csu_top_eco.partitions.toml: release 1.2 partitions as routed blocks
# ============================================================================

[[macro]]
name = "csu_slice"
lef  = "build/eco/handoff/csu_slice/csu_slice.lef"
gds  = "build/eco/handoff/csu_slice/csu_slice.gds"
lib  = { slow = "build/eco/handoff/csu_slice/csu_slice.SS.lib", typical = "build/eco/handoff/csu_slice/csu_slice.TT.lib", fast = "build/eco/handoff/csu_slice/csu_slice.FF.lib" }

[[macro]]
name = "csu_packer"
lef  = "build/eco/handoff/csu_packer/csu_packer.lef"
gds  = "build/eco/handoff/csu_packer/csu_packer.gds"
lib  = { slow = "build/eco/handoff/csu_packer/csu_packer.SS.lib", typical = "build/eco/handoff/csu_packer/csu_packer.TT.lib", fast = "build/eco/handoff/csu_packer/csu_packer.FF.lib" }
