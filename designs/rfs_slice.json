{
  "top": "rfs_slice",
  "files": [
    "rtl/rfs_pkg.sv",
    "rtl/rfs_clock_gate.sv",
    "rtl/rfs_sram_512x32.sv",
    "rtl/rfs_bank_state.sv",
    "rtl/rfs_window.sv",
    "rtl/rfs_rob.sv",
    "rtl/rfs_rob_track.sv",
    "rtl/rfs_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.695, "target_ns": 8.695}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "bench": {
    "top": "rfs_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/rfs_sync.sv",
      "rtl/rfs_reset_sync.sv",
      "rtl/rfs_sram_512x16.sv",
      "rtl/rfs_footprint.sv",
      "rtl/rfs_addr_map.sv",
      "rtl/rfs_dispatch.sv",
      "rtl/rfs_req_arb.sv",
      "rtl/rfs_ret_route.sv",
      "rtl/rfs_retire.sv",
      "rtl/rfs_gather.sv",
      "rtl/rfs_cfg_cdc.sv",
      "rtl/rfs_apb_regs.sv",
      "rtl/rfs_top.sv",
      "tb/rfs_tb_pkg.sv",
      "tb/rfs_memory_model.sv",
      "tb/rfs_interpolator_model.sv",
      "tb/rfs_motion_source.sv",
      "tb/rfs_apb_master.sv",
      "tb/rfs_scoreboard.sv",
      "tb/rfs_tb.sv"
    ],
    "inc": [],
    "data": null,
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=rowhit", "+test=starvation"]
  },
  "spec": "doc/specification.rst",
  "model": "model/rfs_ref.py",
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/rfs_slice/config.mk", "sdc": ["constraints/rfs_slice.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
