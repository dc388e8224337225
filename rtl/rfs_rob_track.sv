module rfs_rob_track
  import rfs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic alloc,
  output logic [SLOT_BITS-1:0] alloc_slot,
  input  logic return_valid,
  input  logic [SLOT_BITS-1:0] return_slot,
  input  logic [1:0] return_beat,
  input  logic read_start,
  output logic read_enable,
  output logic [SLOT_BITS+1:0] read_address,
  output logic [2:0] head_count
);

  localparam int GROUPS = ROB_SLOTS / 4;
  localparam int GROUP_BITS = SLOT_BITS - 2;

  logic tail_clock;
  logic head_clock;
  logic [SLOT_BITS-1:0] tail;
  logic [SLOT_BITS-1:0] head;
  logic [SLOT_BITS-1:0] read_slot;
  logic [1:0] read_beat;
  logic reading;

  logic [ROB_SLOTS-1:0] arrived;
  logic [ROB_SLOTS-1:0] arrive_mask;
  logic [ROB_SLOTS-1:0] leave_mask;
  logic [3:0] arrived_group [GROUPS];
  logic [GROUP_BITS-1:0] head_group;
  logic [GROUP_BITS-1:0] next_group;
  logic [7:0] arrived_span;
  logic [3:0] ahead;
  logic [2:0] count_next;

  // slot allocation in dispatch order
  rfs_clock_gate u_tail_gate (
    .clk(clk),
    .enable(alloc),
    .test_enable(scan_en),
    .gated_clk(tail_clock)
  );

  always_ff @(posedge tail_clock or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
    end else begin
      tail <= tail + 1'b1;
    end
  end

  assign alloc_slot = tail;

  // head pointer and read slot
  rfs_clock_gate u_head_gate (
    .clk(clk),
    .enable(read_start),
    .test_enable(scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= head + 1'b1;
    end
  end

  always_ff @(posedge head_clock) begin
    read_slot <= head;
  end

  // four beats from one grant
  // beat 0 is addressed straight from the head so that it reaches the macro without a cycle of its own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_beat <= 2'd0;
    end else if (read_start) begin
      reading <= 1'b1;
      read_beat <= 2'd1;
    end else if (reading) begin
      reading <= read_beat != 2'd3;
      read_beat <= read_beat + 2'd1;
    end
  end

  assign read_enable = read_start | reading;
  assign read_address = read_start ? {head, 2'd0} : {read_slot, read_beat};

  // arrival bits
  always_comb begin
    arrive_mask = '0;
    leave_mask = '0;
    arrive_mask[return_slot] = return_valid & (return_beat == 2'd3);
    leave_mask[head] = read_start;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= '0;
    end else begin
      arrived <= (arrived | arrive_mask) & ~leave_mask;
    end
  end

  // complete bursts from the head
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign arrived_group[group] = arrived[4 * group +: 4];
  end

  assign head_group = head[SLOT_BITS-1:2];
  assign next_group = head_group + 1'b1;
  assign arrived_span = {arrived_group[next_group], arrived_group[head_group]};
  assign ahead = arrived_span[{1'b0, head[1:0]} +: 4];

  always_comb begin
    if (!ahead[0]) begin
      count_next = 3'd0;
    end else if (!ahead[1]) begin
      count_next = 3'd1;
    end else if (!ahead[2]) begin
      count_next = 3'd2;
    end else if (!ahead[3]) begin
      count_next = 3'd3;
    end else begin
      count_next = 3'd4;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_count <= 3'd0;
    end else begin
      head_count <= count_next;
    end
  end

endmodule
