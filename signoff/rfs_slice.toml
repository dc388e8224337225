include = "signoff/rfs_slice.limits.toml"
design = "designs/rfs_slice.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# retire queue of the top, which the bench builds around the slice
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
