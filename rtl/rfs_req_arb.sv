module rfs_req_arb
  import rfs_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] req_valid,
  input  slice_request_t [3:0] req_data,
  output logic [3:0] req_credit,
  input  logic [SEQ_BITS-1:0] newest,
  input  logic [3:0] oldest_valid,
  input  logic [3:0][SEQ_BITS-1:0] oldest_seq,
  output logic mreq_valid,
  input  logic mreq_ready,
  output mem_request_t mreq_data
);

  slice_request_t [3:0][REQ_CREDITS-1:0] entry;
  logic [3:0][REQ_CREDITS-1:0] entry_clk;
  logic [3:0][1:0] write_index;
  logic [3:0][1:0] read_index;
  logic [3:0][2:0] count;
  slice_request_t [3:0] head;
  logic [3:0] head_valid;
  logic [3:0] head_overdue;
  logic [3:0][SEQ_BITS-1:0] head_age;
  logic [3:0][SEQ_BITS-1:0] window_age;
  logic [3:0][SEQ_BITS-1:0] work_age;
  logic [3:0] beaten;
  logic [3:0] candidate;
  logic [3:0] pick;
  logic [1:0] pick_slice;
  logic take;
  logic [3:0] pop;
  logic [3:0][$bits(slice_request_t)-1:0] head_masked;
  slice_request_t chosen;
  mem_request_t request;
  logic output_clk;
  logic [3:0][2:0] passed_over;
  logic [3:0] overdue;
  logic [3:0] oldest_valid_q;
  logic [3:0][SEQ_BITS-1:0] oldest_seq_q;

  // per-slice queues, one entry for each request credit
  for (genvar s = 0; s < 4; s++) begin : g_queue
    for (genvar e = 0; e < REQ_CREDITS; e++) begin : g_entry
      rfs_clock_gate u_entry_gate (
        .clk(core_clk),
        .enable(req_valid[s] & (write_index[s] == 2'(e))),
        .test_enable(scan_en),
        .gated_clk(entry_clk[s][e])
      );

      slice_request_t stored;

      always_ff @(posedge entry_clk[s][e]) begin
        stored <= req_data[s];
      end

      assign entry[s][e] = stored;
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_index[s] <= '0;
        read_index[s] <= '0;
        count[s] <= '0;
      end else begin
        write_index[s] <= write_index[s] + {1'b0, req_valid[s]};
        read_index[s] <= read_index[s] + {1'b0, pop[s]};
        count[s] <= count[s] + {2'b00, req_valid[s]} - {2'b00, pop[s]};
      end
    end

    assign head[s] = entry[s][read_index[s]];
    assign head_valid[s] = count[s] != 3'd0;
    // A head that seven grants have passed over goes ahead of the age order, so that a slice with older work
    // can't hold it back without bound.
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        passed_over[s] <= '0;
      end else if (pop[s]) begin
        passed_over[s] <= '0;
      end else if (take & head_valid[s] & ~overdue[s]) begin
        passed_over[s] <= passed_over[s] + 3'd1;
      end
    end

    assign overdue[s] = passed_over[s] == 3'd7;
    assign head_overdue[s] = head_valid[s] & overdue[s];
    assign head_masked[s] = head[s] & {$bits(slice_request_t){pick[s]}};

    // oldest work of the slice, its queue head or the oldest entry still in its window
    // Every burst between the dispatcher's intake and its retire grant is fewer than 1,024 bursts old,
    // so the distance from the newest number orders them without wrapping.
    assign head_age[s] = newest - head[s].seq;
    assign window_age[s] = newest - oldest_seq_q[s];
    assign work_age[s] = (oldest_valid_q[s] & (window_age[s] > head_age[s])) ? window_age[s] : head_age[s];
  end

  // The slices' oldest entries are registered here, since their wires cross the channel and the age
  // order behind them must still fit the cycle. The order then sees them one cycle late.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_valid_q <= '0;
    end else begin
      oldest_valid_q <= oldest_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    oldest_seq_q <= oldest_seq;
  end

  // overdue heads first, then among them or among all heads the oldest work, the lower slice on a tie
  assign candidate = (|head_overdue) ? head_overdue : head_valid;

  for (genvar s = 0; s < 4; s++) begin : g_age_order
    logic [3:0] older;

    for (genvar t = 0; t < 4; t++) begin : g_other
      if (t < s) begin : g_lower
        assign older[t] = candidate[t] & (work_age[t] >= work_age[s]);
      end else if (t > s) begin : g_higher
        assign older[t] = candidate[t] & (work_age[t] > work_age[s]);
      end else begin : g_self
        assign older[t] = 1'b0;
      end
    end

    assign beaten[s] = |older;
  end

  assign pick = candidate & ~beaten;
  assign pick_slice = {pick[3] | pick[2], pick[3] | pick[1]};

  // output register, held until taken
  assign take = (|head_valid) & (~mreq_valid | mreq_ready);
  assign pop = {4{take}} & pick;
  assign chosen = head_masked[0] | head_masked[1] | head_masked[2] | head_masked[3];

  assign request.ref_pic = chosen.ref_pic;
  assign request.chroma = chosen.chroma;
  assign request.row_pending = chosen.row_pending;
  assign request.row_hit = chosen.row_hit;
  assign request.urgent = chosen.urgent;
  assign request.tag = {pick_slice, chosen.slot};
  assign request.bank = {pick_slice, chosen.bank_lsb};
  assign request.row = chosen.row;
  assign request.col = chosen.col;

  rfs_clock_gate u_output_gate (
    .clk(core_clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    mreq_data <= request;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      mreq_valid <= 1'b0;
      req_credit <= '0;
    end else begin
      mreq_valid <= take | (mreq_valid & ~mreq_ready);
      req_credit <= pop;
    end
  end

endmodule
