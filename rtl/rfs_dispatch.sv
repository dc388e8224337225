module rfs_dispatch
  import rfs_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic burst_valid,
  output logic burst_ready,
  input  burst_t burst,
  output logic [3:0] disp_valid,
  output logic [39:0] disp_data,
  output logic [9:0] disp_newest,
  input  logic [3:0] disp_credit,
  input  logic [3:0] slot_release,
  output logic rq_write,
  output retire_entry_t rq_entry
);

  logic intake;
  logic intake_clk;
  logic [1:0] target;
  slice_burst_t incoming;
  logic [3:0] window_return;
  logic [3:0] slot_return;

  slice_burst_t [3:0] queue_head;
  logic [3:0] eligible;
  logic [3:0] full_next;
  logic [2:0] last_grant;
  logic [3:0] above_last;
  logic [3:0] eligible_above;
  logic [3:0] candidates;
  logic [3:0] grant;
  logic dispatch;
  logic dispatch_clk;
  slice_burst_t selected;

  logic retire_freed;
  logic retire_change;
  logic retire_clk;
  logic [10:0] retire_space;
  logic [10:0] retire_space_next;

  // numbering and retire entry
  assign intake = burst_valid & burst_ready;
  assign target = burst.bank[2:1];

  assign incoming.seq = disp_newest + 10'd1;
  assign incoming.ref_pic = burst.ref_pic;
  assign incoming.chroma = burst.chroma;
  assign incoming.bank_lsb = burst.bank[0];
  assign incoming.row = burst.row;
  assign incoming.col = burst.col;

  rfs_clock_gate u_intake_gate (
    .clk(core_clk),
    .enable(intake),
    .test_enable(scan_en),
    .gated_clk(intake_clk)
  );

  // disp_newest resets to all ones, so the first burst after reset is numbered 0
  always_ff @(posedge intake_clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_newest <= '1;
      rq_entry <= '0;
    end else begin
      disp_newest <= incoming.seq;
      rq_entry.item_id <= burst.item_id;
      rq_entry.ref_pic <= burst.ref_pic;
      rq_entry.chroma <= burst.chroma;
      rq_entry.last <= burst.last;
      rq_entry.slice <= target;
    end
  end

  // slice queues and credits
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic push;
    logic [2:0] write_pointer;
    logic [2:0] read_pointer;
    logic [2:0] write_pointer_next;
    logic [2:0] read_pointer_next;
    slice_burst_t [3:0] entries;
    logic [5:0] window_credit;
    logic [5:0] window_credit_next;
    logic [8:0] slot_credit;
    logic [8:0] slot_credit_next;
    logic slot_change;
    logic slot_clk;
    logic queued;
    logic window_free;
    logic slot_free;

    assign push = intake & (target == 2'(s));
    assign write_pointer_next = write_pointer + {2'd0, push};
    assign read_pointer_next = read_pointer + {2'd0, grant[s]};

    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic load;
      logic entry_clk;
      slice_burst_t data;

      assign load = push & (write_pointer[1:0] == 2'(e));
      assign entries[e] = data;

      rfs_clock_gate u_entry_gate (
        .clk(core_clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          data <= '0;
        end else begin
          data <= incoming;
        end
      end
    end

    assign queue_head[s] = entries[read_pointer[1:0]];
    assign full_next[s] = (write_pointer_next[1:0] == read_pointer_next[1:0]) & (write_pointer_next[2] != read_pointer_next[2]);
    assign window_credit_next = window_credit + {5'd0, window_return[s]} - {5'd0, grant[s]};
    assign slot_change = slot_return[s] ^ grant[s];

    always_comb begin
      slot_credit_next = slot_credit;
      if (slot_change & grant[s]) begin
        slot_credit_next = slot_credit - 9'd1;
      end else if (slot_change) begin
        slot_credit_next = slot_credit + 9'd1;
      end
    end

    // the pick starts from registered flags, not from the counters
    assign eligible[s] = queued & window_free & slot_free;

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        window_credit <= 6'(WINDOW_DEPTH);
        queued <= 1'b0;
        window_free <= 1'b1;
        slot_free <= 1'b1;
      end else begin
        write_pointer <= write_pointer_next;
        read_pointer <= read_pointer_next;
        window_credit <= window_credit_next;
        queued <= write_pointer_next != read_pointer_next;
        window_free <= window_credit_next != 6'd0;
        slot_free <= slot_credit_next != 9'd0;
      end
    end

    rfs_clock_gate u_slot_gate (
      .clk(core_clk),
      .enable(slot_change),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_credit <= 9'(ROB_SLOTS);
      end else begin
        slot_credit <= slot_credit_next;
      end
    end
  end

  // round robin over the slices
  assign above_last[0] = 1'b0;
  assign above_last[1] = last_grant[0];
  assign above_last[2] = last_grant[0] | last_grant[1];
  assign above_last[3] = last_grant[0] | last_grant[1] | last_grant[2];
  assign eligible_above = eligible & above_last;
  assign candidates = (eligible_above != 4'd0) ? eligible_above : eligible;
  assign grant = candidates & (~candidates + 4'd1);
  assign dispatch = grant != 4'd0;

  assign selected = ({40{grant[0]}} & queue_head[0]) | ({40{grant[1]}} & queue_head[1]) | ({40{grant[2]}} & queue_head[2]) | ({40{grant[3]}} & queue_head[3]);

  rfs_clock_gate u_dispatch_gate (
    .clk(core_clk),
    .enable(dispatch),
    .test_enable(scan_en),
    .gated_clk(dispatch_clk)
  );

  always_ff @(posedge dispatch_clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_data <= '0;
      last_grant <= '0;
    end else begin
      disp_data <= selected;
      last_grant <= grant[2:0];
    end
  end

  // retire queue space
  // the slots of four slices plus the skid queues hold more bursts than the retire queue, so intake also waits for a free entry
  // at most one burst is granted in a cycle, so any slot_release frees exactly one entry
  assign retire_freed = slot_return != 4'd0;
  assign retire_change = intake ^ retire_freed;

  always_comb begin
    retire_space_next = retire_space;
    if (intake & !retire_freed) begin
      retire_space_next = retire_space - 11'd1;
    end else if (!intake & retire_freed) begin
      retire_space_next = retire_space + 11'd1;
    end
  end

  rfs_clock_gate u_retire_gate (
    .clk(core_clk),
    .enable(retire_change),
    .test_enable(scan_en),
    .gated_clk(retire_clk)
  );

  always_ff @(posedge retire_clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_space <= 11'(RETIRE_DEPTH);
    end else begin
      retire_space <= retire_space_next;
    end
  end

  // port registers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_ready <= 1'b0;
      disp_valid <= '0;
      rq_write <= 1'b0;
      window_return <= '0;
      slot_return <= '0;
    end else begin
      burst_ready <= (full_next == 4'd0) & (retire_space_next != 11'd0);
      disp_valid <= grant;
      rq_write <= intake;
      window_return <= disp_credit;
      slot_return <= slot_release;
    end
  end

endmodule
