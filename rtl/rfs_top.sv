module rfs_top
  import rfs_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic mv_valid,
  output logic mv_ready,
  input  logic [95:0] mv_data,
  output logic mreq_valid,
  input  logic mreq_ready,
  output logic [47:0] mreq_data,
  input  logic mret_valid,
  input  logic [63:0] mret_data,
  input  logic [9:0] mret_tag,
  output logic mret_credit,
  output logic pix_valid,
  output logic [63:0] pix_data,
  input  logic pix_credit,
  input  logic apb_pclk,
  input  logic apb_presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic scan_en,
  input  logic scan_mode,
  // chain 8 holds only top flops, which are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0] scan_out
);

  logic core_reset_n;
  logic apb_reset_n;

  logic cfg_valid;
  logic [11:0] cfg_width;
  logic [11:0] cfg_height;
  logic [9:0] cfg_age_cap;
  logic [511:0] cfg_base;
  logic item_accepted;
  logic [15:0] item_id;

  logic tile_valid;
  logic tile_ready;
  tile_t tile;
  logic burst_valid;
  logic burst_ready;
  burst_t burst;

  logic [3:0] disp_valid;
  logic [39:0] disp_data;
  logic [9:0] disp_newest;
  logic [3:0] disp_credit;
  logic [3:0] slot_release;
  logic rq_write;
  retire_entry_t rq_entry;

  logic [3:0] ret_valid;
  logic [7:0] ret_slot;
  logic [1:0] ret_beat;
  logic [63:0] ret_data;

  logic [3:0] req_valid;
  slice_request_t [3:0] req_data;
  logic [3:0] req_credit;
  logic [3:0] oldest_valid;
  logic [3:0][SEQ_BITS-1:0] oldest_seq;

  logic [3:0] rob_read;
  logic [3:0] rob_valid;
  logic [3:0][63:0] rob_data;
  logic [3:0][2:0] hd_count;

  logic stat_retired;
  logic [3:0] stat_issue;
  logic [3:0] stat_hit;
  logic [3:0] stat_urgent;

  logic [3:0][3:0] slice_scan_out;

  // resets
  rfs_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_reset_n)
  );

  rfs_reset_sync u_apb_reset_sync (
    .clk(apb_pclk),
    .rst_n_in(apb_presetn),
    .scan_mode(scan_mode),
    .rst_n_out(apb_reset_n)
  );

  // registers and configuration
  rfs_apb_regs u_apb_regs (
    .apb_pclk(apb_pclk),
    .apb_rst_n(apb_reset_n),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .cfg_valid(cfg_valid),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .cfg_age_cap(cfg_age_cap),
    .cfg_base(cfg_base),
    .stat_retired(stat_retired),
    .stat_issue(stat_issue),
    .stat_hit(stat_hit),
    .stat_urgent(stat_urgent),
    .item_accepted(item_accepted),
    .item_id(item_id)
  );

  // footprint, address map and dispatch
  rfs_footprint u_footprint (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .mv_valid(mv_valid),
    .mv_ready(mv_ready),
    .mv_data(mv_data),
    .cfg_valid(cfg_valid),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .cfg_base(cfg_base),
    .item_accepted(item_accepted),
    .item_id(item_id),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile(tile)
  );

  rfs_addr_map u_addr_map (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile(tile),
    .burst_valid(burst_valid),
    .burst_ready(burst_ready),
    .burst(burst)
  );

  rfs_dispatch u_dispatch (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .burst_valid(burst_valid),
    .burst_ready(burst_ready),
    .burst(burst),
    .disp_valid(disp_valid),
    .disp_data(disp_data),
    .disp_newest(disp_newest),
    .disp_credit(disp_credit),
    .slot_release(slot_release),
    .rq_write(rq_write),
    .rq_entry(rq_entry)
  );

  // memory request and return
  rfs_req_arb u_req_arb (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_credit(req_credit),
    .newest(disp_newest),
    .oldest_valid(oldest_valid),
    .oldest_seq(oldest_seq),
    .mreq_valid(mreq_valid),
    .mreq_ready(mreq_ready),
    .mreq_data(mreq_data)
  );

  rfs_ret_route u_ret_route (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .mret_valid(mret_valid),
    .mret_data(mret_data),
    .mret_tag(mret_tag),
    .mret_credit(mret_credit),
    .ret_valid(ret_valid),
    .ret_slot(ret_slot),
    .ret_beat(ret_beat),
    .ret_data(ret_data)
  );

  // retire and output
  rfs_retire u_retire (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .rq_write(rq_write),
    .rq_entry(rq_entry),
    .hd_count(hd_count),
    .pix_credit(pix_credit),
    .rob_read(rob_read),
    .slot_release(slot_release),
    .stat_retired(stat_retired)
  );

  rfs_gather u_gather (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .rob_valid(rob_valid),
    .rob_data(rob_data),
    .pix_valid(pix_valid),
    .pix_data(pix_data)
  );

  // slices
  rfs_slice u_slice0 (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .disp_valid(disp_valid[0]),
    .disp_data(disp_data),
    .disp_newest(disp_newest),
    .disp_credit(disp_credit[0]),
    .ret_valid(ret_valid[0]),
    .ret_slot(ret_slot),
    .ret_beat(ret_beat),
    .ret_data(ret_data),
    .req_valid(req_valid[0]),
    .req_data(req_data[0]),
    .req_credit(req_credit[0]),
    .oldest_valid(oldest_valid[0]),
    .oldest_seq(oldest_seq[0]),
    .rob_read(rob_read[0]),
    .rob_valid(rob_valid[0]),
    .rob_data(rob_data[0]),
    .hd_count(hd_count[0]),
    .cfg_age_cap(cfg_age_cap),
    .stat_issue(stat_issue[0]),
    .stat_hit(stat_hit[0]),
    .stat_urgent(stat_urgent[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in({slice_scan_out[0][2], scan_in[1], slice_scan_out[0][0], scan_in[0]}),
    .scan_out(slice_scan_out[0])
  );

  rfs_slice u_slice1 (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .disp_valid(disp_valid[1]),
    .disp_data(disp_data),
    .disp_newest(disp_newest),
    .disp_credit(disp_credit[1]),
    .ret_valid(ret_valid[1]),
    .ret_slot(ret_slot),
    .ret_beat(ret_beat),
    .ret_data(ret_data),
    .req_valid(req_valid[1]),
    .req_data(req_data[1]),
    .req_credit(req_credit[1]),
    .oldest_valid(oldest_valid[1]),
    .oldest_seq(oldest_seq[1]),
    .rob_read(rob_read[1]),
    .rob_valid(rob_valid[1]),
    .rob_data(rob_data[1]),
    .hd_count(hd_count[1]),
    .cfg_age_cap(cfg_age_cap),
    .stat_issue(stat_issue[1]),
    .stat_hit(stat_hit[1]),
    .stat_urgent(stat_urgent[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in({slice_scan_out[1][2], scan_in[3], slice_scan_out[1][0], scan_in[2]}),
    .scan_out(slice_scan_out[1])
  );

  rfs_slice u_slice2 (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .disp_valid(disp_valid[2]),
    .disp_data(disp_data),
    .disp_newest(disp_newest),
    .disp_credit(disp_credit[2]),
    .ret_valid(ret_valid[2]),
    .ret_slot(ret_slot),
    .ret_beat(ret_beat),
    .ret_data(ret_data),
    .req_valid(req_valid[2]),
    .req_data(req_data[2]),
    .req_credit(req_credit[2]),
    .oldest_valid(oldest_valid[2]),
    .oldest_seq(oldest_seq[2]),
    .rob_read(rob_read[2]),
    .rob_valid(rob_valid[2]),
    .rob_data(rob_data[2]),
    .hd_count(hd_count[2]),
    .cfg_age_cap(cfg_age_cap),
    .stat_issue(stat_issue[2]),
    .stat_hit(stat_hit[2]),
    .stat_urgent(stat_urgent[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in({slice_scan_out[2][2], scan_in[5], slice_scan_out[2][0], scan_in[4]}),
    .scan_out(slice_scan_out[2])
  );

  rfs_slice u_slice3 (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .disp_valid(disp_valid[3]),
    .disp_data(disp_data),
    .disp_newest(disp_newest),
    .disp_credit(disp_credit[3]),
    .ret_valid(ret_valid[3]),
    .ret_slot(ret_slot),
    .ret_beat(ret_beat),
    .ret_data(ret_data),
    .req_valid(req_valid[3]),
    .req_data(req_data[3]),
    .req_credit(req_credit[3]),
    .oldest_valid(oldest_valid[3]),
    .oldest_seq(oldest_seq[3]),
    .rob_read(rob_read[3]),
    .rob_valid(rob_valid[3]),
    .rob_data(rob_data[3]),
    .hd_count(hd_count[3]),
    .cfg_age_cap(cfg_age_cap),
    .stat_issue(stat_issue[3]),
    .stat_hit(stat_hit[3]),
    .stat_urgent(stat_urgent[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in({slice_scan_out[3][2], scan_in[7], slice_scan_out[3][0], scan_in[6]}),
    .scan_out(slice_scan_out[3])
  );

  // chains 0 to 7 through two slice chains each
  assign scan_out[0] = slice_scan_out[0][1];
  assign scan_out[1] = slice_scan_out[0][3];
  assign scan_out[2] = slice_scan_out[1][1];
  assign scan_out[3] = slice_scan_out[1][3];
  assign scan_out[4] = slice_scan_out[2][1];
  assign scan_out[5] = slice_scan_out[2][3];
  assign scan_out[6] = slice_scan_out[3][1];
  assign scan_out[7] = slice_scan_out[3][3];
  assign scan_out[8] = 1'b0;

endmodule
