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

# inputs that the design ignores
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide and word-aligned, so the byte offset in apb_paddr[1:0] is ignored"

[[allow]]
what = "unread_input"
names = ["mv_data[0]", "mv_data[1]", "mv_data[2]", "mv_data[3]", "mv_data[18]", "mv_data[19]", "mv_data[20]", "mv_data[21]"]
reason = "the footprint takes the whole-sample part of mv_x and mv_y and widens it by the full filter margins at every fraction, so their four fraction bits are not read"

# configuration and status handshakes between apb_pclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.config_request", "u_apb_regs.snapshot_request", "u_apb_regs.u_cfg_cdc.config_acknowledge_core", "u_apb_regs.u_cfg_cdc.core_armed", "u_apb_regs.u_cfg_cdc.snapshot_acknowledge_core"]
reason = "toggle requests and acknowledges, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_index", "u_apb_regs.held_value"]
reason = "held configuration data, loaded into the core's copy only on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_cfg_cdc.snapshot_urgent", "u_apb_regs.u_cfg_cdc.snapshot_item", "u_apb_regs.u_cfg_cdc.snapshot_issued", "u_apb_regs.u_cfg_cdc.snapshot_hits", "u_apb_regs.u_cfg_cdc.snapshot_bursts"]
reason = "status snapshot held in the core domain, copied into the APB counters only on the synchronized acknowledge toggle"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "asserted asynchronously, released through the core domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
modes = ["func"]
reason = "asserted asynchronously, released through the APB domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_presetn"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers in shift, so the reset ports reach every flip-flop directly and are held inactive while the chains shift"
