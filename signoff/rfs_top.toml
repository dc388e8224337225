include = "signoff/rfs_top.limits.toml"
design = "designs/rfs_top.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# hardened slice, placed four times
[[macro]]
name = "rfs_slice"
lef = "build/flow/results/ihp-sg13g2/rfs_slice/base/rfs_slice.lef"
gds = "build/flow/results/ihp-sg13g2/rfs_slice/base/6_final.gds"
lib = { slow = "build/flow/results/ihp-sg13g2/rfs_slice/base/rfs_slice_slow.lib", typical = "build/flow/results/ihp-sg13g2/rfs_slice/base/rfs_slice_typ.lib", fast = "build/flow/results/ihp-sg13g2/rfs_slice/base/rfs_slice_fast.lib" }

[files]
synth = "build/flow/results/ihp-sg13g2/rfs_top/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/rfs_top/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/rfs_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfs_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flip-flops join the chains after global placement, and the RTL ties scan_out[8] low"

# scan ports, idle in functional use
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
