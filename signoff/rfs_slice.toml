include = "signoff/rfs_slice.limits.toml"
design = "designs/rfs_slice.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# retire queue of the top, which the bench builds around the slice
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[files]
synth = "build/flow/results/ihp-sg13g2/rfs_slice/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/rfs_slice/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/rfs_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfs_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfs_slice.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after global placement, and the RTL ties scan_out low"

# slice budgets at its pins
[[timing.port]]
name = ["*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan control without a reader in the slice
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice has no reset synchronizer, and its clock gates open on scan_en alone"
