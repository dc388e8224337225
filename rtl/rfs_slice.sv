module rfs_slice
  import rfs_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic disp_valid,
  input  logic [$bits(slice_burst_t)-1:0] disp_data,
  input  logic [SEQ_BITS-1:0] disp_newest,
  output logic disp_credit,
  input  logic ret_valid,
  input  logic [SLOT_BITS-1:0] ret_slot,
  input  logic [1:0] ret_beat,
  input  logic [63:0] ret_data,
  output logic req_valid,
  output logic [$bits(slice_request_t)-1:0] req_data,
  input  logic req_credit,
  output logic oldest_valid,
  output logic [SEQ_BITS-1:0] oldest_seq,
  input  logic rob_read,
  output logic rob_valid,
  output logic [63:0] rob_data,
  output logic [2:0] hd_count,
  input  logic [SEQ_BITS-1:0] cfg_age_cap,
  output logic stat_issue,
  output logic stat_hit,
  output logic stat_urgent,
  input  logic scan_en,
  // the flow stitches the chains, and no reset synchronizer here needs scan_mode
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_mode,
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out
);

  logic disp_clock;
  logic disp_valid_q;
  slice_burst_t disp_burst_q;
  logic [SEQ_BITS-1:0] disp_newest_q;
  logic [SEQ_BITS-1:0] age_cap_q;

  logic ret_clock;
  logic ret_valid_q;
  logic [SLOT_BITS-1:0] ret_slot_q;
  logic [1:0] ret_beat_q;
  logic [63:0] ret_data_q;

  logic req_credit_q;
  logic rob_read_q;

  logic alloc_open_hit;
  logic [SLOT_BITS-1:0] alloc_slot;
  logic issue;
  logic request_valid;
  slice_request_t request;
  logic window_oldest_valid;
  logic [SEQ_BITS-1:0] window_oldest_seq;

  logic read_enable;
  logic [SLOT_BITS+1:0] read_address;
  logic beat_valid;
  logic [63:0] beat_data;

  logic req_clock;
  logic rob_clock;

  // input registers
  rfs_clock_gate u_disp_gate (
    .clk(core_clk),
    .enable(disp_valid),
    .test_enable(scan_en),
    .gated_clk(disp_clock)
  );

  always_ff @(posedge disp_clock) begin
    disp_burst_q <= disp_data;
  end

  rfs_clock_gate u_ret_gate (
    .clk(core_clk),
    .enable(ret_valid),
    .test_enable(scan_en),
    .gated_clk(ret_clock)
  );

  always_ff @(posedge ret_clock) begin
    ret_slot_q <= ret_slot;
    ret_beat_q <= ret_beat;
    ret_data_q <= ret_data;
  end

  always_ff @(posedge core_clk) begin
    disp_newest_q <= disp_newest;
    age_cap_q <= cfg_age_cap;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_valid_q <= 1'b0;
      ret_valid_q <= 1'b0;
      req_credit_q <= 1'b0;
      rob_read_q <= 1'b0;
    end else begin
      disp_valid_q <= disp_valid;
      ret_valid_q <= ret_valid;
      req_credit_q <= req_credit;
      rob_read_q <= rob_read;
    end
  end

  // pending window and open rows
  rfs_bank_state u_bank_state (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .update_valid(request_valid),
    .update_bank(request.bank_lsb),
    .update_row(request.row),
    .query_bank(disp_burst_q.bank_lsb),
    .query_row(disp_burst_q.row),
    .query_open_hit(alloc_open_hit)
  );

  rfs_window u_window (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .alloc_valid(disp_valid_q),
    .alloc_burst(disp_burst_q),
    .alloc_slot(alloc_slot),
    .alloc_open_hit(alloc_open_hit),
    .newest(disp_newest_q),
    .age_cap(age_cap_q),
    .credit_return(req_credit_q),
    .issue(issue),
    .request_valid(request_valid),
    .request(request),
    .oldest_valid(window_oldest_valid),
    .oldest_seq(window_oldest_seq)
  );

  // reorder buffer
  rfs_rob_track u_rob_track (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .alloc(disp_valid_q),
    .alloc_slot(alloc_slot),
    .return_valid(ret_valid_q),
    .return_slot(ret_slot_q),
    .return_beat(ret_beat_q),
    .read_start(rob_read_q),
    .read_enable(read_enable),
    .read_address(read_address),
    .head_count(hd_count)
  );

  rfs_rob u_rob (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_enable(ret_valid_q),
    .write_address({ret_slot_q, ret_beat_q}),
    .write_data(ret_data_q),
    .read_enable(read_enable),
    .read_address(read_address),
    .beat_valid(beat_valid),
    .beat_data(beat_data)
  );

  // output registers
  rfs_clock_gate u_req_gate (
    .clk(core_clk),
    .enable(request_valid),
    .test_enable(scan_en),
    .gated_clk(req_clock)
  );

  always_ff @(posedge req_clock) begin
    req_data <= request;
  end

  rfs_clock_gate u_rob_gate (
    .clk(core_clk),
    .enable(beat_valid),
    .test_enable(scan_en),
    .gated_clk(rob_clock)
  );

  always_ff @(posedge rob_clock) begin
    rob_data <= beat_data;
  end

  always_ff @(posedge core_clk) begin
    oldest_seq <= window_oldest_seq;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      disp_credit <= 1'b0;
      rob_valid <= 1'b0;
      oldest_valid <= 1'b0;
      stat_hit <= 1'b0;
      stat_urgent <= 1'b0;
    end else begin
      req_valid <= request_valid;
      disp_credit <= issue;
      rob_valid <= beat_valid;
      oldest_valid <= window_oldest_valid;
      stat_hit <= request_valid & request.row_hit;
      stat_urgent <= request_valid & request.urgent;
    end
  end

  assign stat_issue = req_valid;
  assign scan_out = 4'b0000;

endmodule
