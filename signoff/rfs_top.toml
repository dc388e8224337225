include = "signoff/rfs_top.limits.toml"
design = "designs/rfs_top.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# hardened slice, placed four times
[[macro]]
name = "rfs_slice"
lef = "build/rfs_slice/rfs_slice.lef"
gds = "build/rfs_slice/rfs_slice.gds"
lib = { slow = "build/rfs_slice/rfs_slice_slow.lib", typical = "build/rfs_slice/rfs_slice_typical.lib", fast = "build/rfs_slice/rfs_slice_fast.lib" }
