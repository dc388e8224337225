module rfs_retire
  import rfs_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic rq_write,
  input  retire_entry_t rq_entry,
  input  logic [3:0][2:0] hd_count,
  input  logic pix_credit,
  output logic [3:0] rob_read,
  output logic [3:0] slot_release,
  output logic stat_retired
);

  logic [9:0] write_pointer;
  logic [9:0] read_pointer;
  logic write_clk;
  logic read_clk;
  logic [1:0] write_enable;
  logic [1:0] read_enable;
  logic unread;
  logic room;
  logic read_issue;
  logic read_pending;
  logic read_bank;
  // retiring needs only the slice field, and the attributes stop at the macro pins
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][15:0] read_data;
  retire_entry_t read_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][1:0] queue_slice;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic queue_valid;
  logic [1:0] head_slice;
  logic [3:0][2:0] head_count;
  logic [3:0] granted;
  logic [2:0][3:0] grant_history;
  logic [3:0] recent_grant;
  logic [3:0] complete;
  logic spaced;
  logic credit_pulse;
  logic [5:0] credit_count;
  logic credit_held;
  logic grant;

  // retire queue write
  rfs_clock_gate u_write_gate (
    .clk(core_clk),
    .enable(rq_write),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 10'd1;
    end
  end

  assign write_enable[0] = rq_write & ~write_pointer[9];
  assign write_enable[1] = rq_write & write_pointer[9];

  // read ahead while the register queue has room
  // the slot credits bound the entries to 1,024 and the read-ahead keeps one of them out of the memory,
  // so equal pointers always mean empty
  assign unread = write_pointer != read_pointer;
  assign room = (queue_count + {2'b00, read_pending}) < 3'd4;
  assign read_issue = unread & room;
  assign read_enable[0] = read_issue & ~read_pointer[9];
  assign read_enable[1] = read_issue & read_pointer[9];

  rfs_clock_gate u_read_gate (
    .clk(core_clk),
    .enable(read_issue),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 10'd1;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      read_pending <= read_issue;
      read_bank <= read_pointer[9];
    end
  end

  // queue memories
  rfs_sram_512x16 u_rq0 (
    .clk(core_clk),
    .write_en(write_enable[0]),
    .write_addr(write_pointer[8:0]),
    .write_data(rq_entry),
    .read_en(read_enable[0]),
    .read_addr(read_pointer[8:0]),
    .read_data(read_data[0])
  );

  rfs_sram_512x16 u_rq1 (
    .clk(core_clk),
    .write_en(write_enable[1]),
    .write_addr(write_pointer[8:0]),
    .write_data(rq_entry),
    .read_en(read_enable[1]),
    .read_addr(read_pointer[8:0]),
    .read_data(read_data[1])
  );

  // register queue
  assign read_entry = read_bank ? read_data[1] : read_data[0];

  always_ff @(posedge core_clk) begin
    if (read_pending) begin
      queue_slice[queue_tail] <= read_entry.slice;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + {1'b0, grant};
      queue_tail <= queue_tail + {1'b0, read_pending};
      queue_count <= queue_count + {2'b00, read_pending} - {2'b00, grant};
    end
  end

  assign queue_valid = queue_count != 3'd0;
  assign head_slice = queue_slice[queue_head];

  // head counts, five cycles behind a grant
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_count <= '0;
    end else begin
      head_count <= hd_count;
    end
  end

  // output credits
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_pulse <= 1'b0;
      credit_count <= '0;
    end else begin
      credit_pulse <= pix_credit;
      credit_count <= credit_count + {5'd0, credit_pulse} - {3'd0, grant, 2'b00};
    end
  end

  assign credit_held = credit_count >= 6'd4;

  // grant decision
  assign recent_grant = granted | grant_history[0] | grant_history[1] | grant_history[2];
  assign spaced = ~|{granted, grant_history[0], grant_history[1]};

  for (genvar s = 0; s < 4; s++) begin : g_complete
    assign complete[s] = head_count[s] > {2'b00, recent_grant[s]};
  end

  assign grant = queue_valid & spaced & credit_held & complete[head_slice];

  // grant register and the grants two to four cycles back
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      granted <= '0;
      grant_history <= '0;
    end else begin
      granted <= {4{grant}} & (4'b0001 << head_slice);
      grant_history[0] <= granted;
      grant_history[1] <= grant_history[0];
      grant_history[2] <= grant_history[1];
    end
  end

  assign rob_read = granted;
  assign slot_release = granted;
  assign stat_retired = |granted;

endmodule
