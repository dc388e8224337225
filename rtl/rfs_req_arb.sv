module rfs_req_arb
  import rfs_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] req_valid,
  input  slice_request_t [3:0] req_data,
  output logic [3:0] req_credit,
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
  logic [3:0] head_urgent;
  logic [3:0] candidate;
  logic [3:0] after_last;
  logic [3:0] candidate_after;
  logic [3:0] pick;
  logic [1:0] pick_slice;
  logic [1:0] last_slice;
  logic take;
  logic [3:0] pop;
  logic [3:0][43:0] head_masked;
  slice_request_t chosen;
  mem_request_t request;
  logic output_clk;
  logic [3:0][2:0] passed_over;
  logic [3:0] overdue;

  function automatic logic [3:0] lowest_one(input logic [3:0] bits);
    lowest_one[0] = bits[0];
    lowest_one[1] = bits[1] & ~bits[0];
    lowest_one[2] = bits[2] & ~|bits[1:0];
    lowest_one[3] = bits[3] & ~|bits[2:0];
  endfunction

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
    // A head that four grants have passed over competes as urgent, so that urgent runs from the other
    // slices can't hold it back without bound. The urgent bit that it carries to the controller is unchanged.
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        passed_over[s] <= '0;
      end else if (pop[s]) begin
        passed_over[s] <= '0;
      end else if (take & head_valid[s] & ~overdue[s]) begin
        passed_over[s] <= passed_over[s] + 3'd1;
      end
    end

    assign overdue[s] = passed_over[s] == 3'd4;
    assign head_urgent[s] = head_valid[s] & (head[s].urgent | overdue[s]);
    assign head_masked[s] = head[s] & {44{pick[s]}};
  end

  // urgent and overdue heads first, then round robin from the slice after the last winner
  assign candidate = (|head_urgent) ? head_urgent : head_valid;

  always_comb begin
    case (last_slice)
      2'd0: after_last = 4'b1110;
      2'd1: after_last = 4'b1100;
      2'd2: after_last = 4'b1000;
      default: after_last = 4'b0000;
    endcase
  end

  assign candidate_after = candidate & after_last;
  assign pick = (|candidate_after) ? lowest_one(candidate_after) : lowest_one(candidate);
  assign pick_slice = {pick[3] | pick[2], pick[3] | pick[1]};

  // output register, held until taken
  assign take = (|candidate) & (~mreq_valid | mreq_ready);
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
      last_slice <= '0;
      req_credit <= '0;
    end else begin
      mreq_valid <= take | (mreq_valid & ~mreq_ready);
      if (take) begin
        last_slice <= pick_slice;
      end
      req_credit <= pop;
    end
  end

endmodule
