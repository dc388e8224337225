module rfs_window
  import rfs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic alloc_valid,
  input  slice_burst_t alloc_burst,
  input  logic [SLOT_BITS-1:0] alloc_slot,
  input  logic alloc_open_hit,
  input  logic [SEQ_BITS-1:0] newest,
  input  logic [SEQ_BITS-1:0] age_cap,
  input  logic credit_return,
  output logic issue,
  output logic request_valid,
  output slice_request_t request,
  output logic oldest_valid,
  output logic [SEQ_BITS-1:0] oldest_seq
);

  localparam int CREDIT_BITS = $clog2(REQ_CREDITS + 1);
  localparam int COUNT_BITS = $clog2(WINDOW_DEPTH + 1);

  logic [WINDOW_DEPTH-1:0] entry_valid;
  logic [WINDOW_DEPTH-1:0] entry_hit;
  logic [WINDOW_DEPTH-1:0] entry_urgent;
  logic [WINDOW_DEPTH-1:0] entry_bank;
  logic [WINDOW_DEPTH-1:0] entry_chroma;
  logic [COL_BITS-1:0] entry_col [WINDOW_DEPTH];
  logic [ROW_BITS-1:0] entry_row [WINDOW_DEPTH];
  logic [3:0] entry_ref_pic [WINDOW_DEPTH];
  logic [SEQ_BITS-1:0] entry_seq [WINDOW_DEPTH];
  logic [SLOT_BITS-1:0] entry_slot [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0] entry_clock;

  logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] older_than;
  logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] row_mate;

  logic [WINDOW_DEPTH-1:0] free_entry;
  logic [WINDOW_DEPTH-1:0] free_next;
  logic [WINDOW_DEPTH-1:0] occupied;
  logic free_found;
  logic [WINDOW_DEPTH-1:0] alloc;
  logic [WINDOW_DEPTH-1:0] alloc_bank_match;
  logic [WINDOW_DEPTH-1:0] alloc_row_match;

  logic [CREDIT_BITS-1:0] credits;
  logic credit_available;
  logic any_urgent;
  logic any_hit;
  logic [WINDOW_DEPTH-1:0] candidate;
  logic [WINDOW_DEPTH-1:0] blocked;

  logic [WINDOW_DEPTH-1:0] grant_select;
  logic [WINDOW_DEPTH-1:0] grant_update;

  logic [1:0] issue_bank;
  logic [WINDOW_DEPTH-1:0] winner_mates;
  logic alloc_mate;
  logic alloc_issue_bank;
  logic alloc_hit;
  logic [WINDOW_DEPTH-1:0] hit_next;
  logic [WINDOW_DEPTH-1:0] urgent_next;
  logic [WINDOW_DEPTH-1:0] mates_next;

  logic [COL_BITS-1:0] select_col;
  logic [ROW_BITS-1:0] select_row;
  logic select_bank;
  logic [SLOT_BITS-1:0] select_slot;
  logic select_chroma;
  logic [3:0] select_ref_pic;
  logic select_hit;
  logic [SEQ_BITS-1:0] select_seq;

  logic winner_clock;
  logic winner_valid;
  logic [COL_BITS-1:0] winner_col;
  logic [ROW_BITS-1:0] winner_row;
  logic winner_bank;
  logic [SLOT_BITS-1:0] winner_slot;
  logic winner_chroma;
  logic [3:0] winner_ref_pic;
  logic winner_hit;
  logic winner_urgent;
  logic [SEQ_BITS-1:0] winner_seq;
  logic [WINDOW_DEPTH-1:0] oldest_entry;
  logic [WINDOW_DEPTH-1:0] winner_row_mates;
  logic [COUNT_BITS-1:0] pending_count;

  // entry descriptors
  assign alloc = free_entry & {WINDOW_DEPTH{alloc_valid}};

  for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_entry
    rfs_clock_gate u_entry_gate (
      .clk(clk),
      .enable(alloc[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clock[entry])
    );

    slice_burst_t burst;
    logic [SLOT_BITS-1:0] slot;

    always_ff @(posedge entry_clock[entry]) begin
      burst <= alloc_burst;
      slot <= alloc_slot;
    end

    assign entry_col[entry] = burst.col;
    assign entry_row[entry] = burst.row;
    assign entry_bank[entry] = burst.bank_lsb;
    assign entry_chroma[entry] = burst.chroma;
    assign entry_ref_pic[entry] = burst.ref_pic;
    assign entry_seq[entry] = burst.seq;
    assign entry_slot[entry] = slot;

    assign alloc_bank_match[entry] = burst.bank_lsb == alloc_burst.bank_lsb;
    assign alloc_row_match[entry] = alloc_bank_match[entry] & (burst.row == alloc_burst.row);
  end

  // free entry for the next allocation
  // the entry allocated now counts as taken, so free_entry never needs the pick
  assign occupied = entry_valid | alloc;

  always_comb begin
    free_next = '0;
    free_found = 1'b0;
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      if (!occupied[entry] && !free_found) begin
        free_next[entry] = 1'b1;
        free_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_entry <= WINDOW_DEPTH'(1);
    end else begin
      free_entry <= free_next;
    end
  end

  // age and same-row triangles, one bit for each pair of entries
  for (genvar low = 0; low < WINDOW_DEPTH; low++) begin : g_low
    for (genvar high = low + 1; high < WINDOW_DEPTH; high++) begin : g_high
      logic high_younger;
      logic same_row;

      always_ff @(posedge clk) begin
        if (alloc[high]) begin
          high_younger <= 1'b1;
          same_row <= alloc_row_match[low];
        end else if (alloc[low]) begin
          high_younger <= 1'b0;
          same_row <= alloc_row_match[high];
        end
      end

      assign older_than[high][low] = high_younger;
      assign older_than[low][high] = ~high_younger;
      assign row_mate[high][low] = same_row;
      assign row_mate[low][high] = same_row;
    end

    assign older_than[low][low] = 1'b0;
    assign row_mate[low][low] = 1'b0;
  end

  // request credits
  assign credit_available = credits != '0;
  assign issue = credit_available & (|entry_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(REQ_CREDITS);
    end else begin
      credits <= credits - CREDIT_BITS'(issue) + CREDIT_BITS'(credit_return);
    end
  end

  // one-cycle pick
  assign any_urgent = |(entry_valid & entry_urgent);
  assign any_hit = |(entry_valid & entry_hit);

  always_comb begin
    if (any_urgent) begin
      candidate = entry_valid & entry_urgent;
    end else if (any_hit) begin
      candidate = entry_valid & entry_hit;
    end else begin
      candidate = entry_valid;
    end
  end

  // the grant is split in two to share out its fanout
  // the select copy leaves out the credit, because the winner register loads only on an issue
  for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_pick
    assign blocked[entry] = |(candidate & older_than[entry]);
    assign grant_select[entry] = candidate[entry] & ~blocked[entry];
    assign grant_update[entry] = credit_available & grant_select[entry];
  end

  // winner descriptor
  always_comb begin
    select_col = '0;
    select_row = '0;
    select_bank = 1'b0;
    select_slot = '0;
    select_chroma = 1'b0;
    select_ref_pic = '0;
    select_hit = 1'b0;
    select_seq = '0;
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      select_col |= entry_col[entry] & {COL_BITS{grant_select[entry]}};
      select_row |= entry_row[entry] & {ROW_BITS{grant_select[entry]}};
      select_bank |= entry_bank[entry] & grant_select[entry];
      select_slot |= entry_slot[entry] & {SLOT_BITS{grant_select[entry]}};
      select_chroma |= entry_chroma[entry] & grant_select[entry];
      select_ref_pic |= entry_ref_pic[entry] & {4{grant_select[entry]}};
      select_hit |= entry_hit[entry] & grant_select[entry];
      select_seq |= entry_seq[entry] & {SEQ_BITS{grant_select[entry]}};
    end
  end

  // open-row update from the winner
  // entries of the winner's bank take the winner's same-row bit as their hit
  assign issue_bank[0] = |(grant_update & ~entry_bank);
  assign issue_bank[1] = |(grant_update & entry_bank);

  for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_mates
    assign winner_mates[entry] = |(grant_update & row_mate[entry]);
  end

  // a burst allocated while its bank is issued takes its hit from the winner, because the open row is not yet updated
  assign alloc_mate = |(grant_update & alloc_row_match);
  assign alloc_issue_bank = |(grant_update & alloc_bank_match);
  assign alloc_hit = alloc_issue_bank ? alloc_mate : alloc_open_hit;

  always_comb begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      if (alloc[entry]) begin
        hit_next[entry] = alloc_hit;
        mates_next[entry] = alloc_mate;
      end else begin
        hit_next[entry] = issue_bank[entry_bank[entry]] ? winner_mates[entry] : entry_hit[entry];
        mates_next[entry] = winner_mates[entry];
      end
    end
  end

  // urgency by own age, one cycle late
  always_comb begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      urgent_next[entry] = entry_valid[entry] & (SEQ_BITS'(newest - entry_seq[entry]) >= age_cap);
    end
  end

  // entry state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~grant_update) | alloc;
    end
  end

  always_ff @(posedge clk) begin
    entry_hit <= hit_next;
    entry_urgent <= urgent_next;
  end

  // winner register
  rfs_clock_gate u_winner_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(winner_clock)
  );

  always_ff @(posedge winner_clock) begin
    winner_col <= select_col;
    winner_row <= select_row;
    winner_bank <= select_bank;
    winner_slot <= select_slot;
    winner_chroma <= select_chroma;
    winner_ref_pic <= select_ref_pic;
    winner_hit <= select_hit;
    winner_urgent <= any_urgent;
    winner_seq <= select_seq;
    winner_row_mates <= mates_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_valid <= 1'b0;
    end else begin
      winner_valid <= issue;
    end
  end

  // entries still waiting on the winner's row
  always_comb begin
    pending_count = '0;
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      pending_count += COUNT_BITS'(winner_row_mates[entry] & entry_valid[entry]);
    end
  end

  assign request_valid = winner_valid;
  assign request.seq = winner_seq;
  assign request.col = winner_col;
  assign request.row = winner_row;
  assign request.bank_lsb = winner_bank;
  assign request.slot = winner_slot;
  assign request.chroma = winner_chroma;
  assign request.ref_pic = winner_ref_pic;
  assign request.urgent = winner_urgent;
  assign request.row_hit = winner_hit;
  assign request.row_pending = (pending_count > COUNT_BITS'(15)) ? 4'd15 : pending_count[3:0];

  // oldest pending entry, for the arbiter's order between slices
  for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_oldest
    assign oldest_entry[entry] = entry_valid[entry] & ~|(entry_valid & older_than[entry]);
  end

  always_comb begin
    oldest_seq = '0;
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      oldest_seq |= entry_seq[entry] & {SEQ_BITS{oldest_entry[entry]}};
    end
  end

  assign oldest_valid = |entry_valid;

endmodule
