# ============================================================================
# csu_top.boxes.toml: the partitions as boxes for early runs
# ============================================================================

# Without views the partitions keep their RTL's ports and have no arcs, so
# paths into and out of them are left to the whole run.
[[macro]]
name = "csu_slice"

[[macro]]
name = "csu_packer"
