module rfs_footprint
  import rfs_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic mv_valid,
  output logic mv_ready,
  input  logic [95:0] mv_data,
  input  logic cfg_valid,
  input  logic [11:0] cfg_width,
  input  logic [11:0] cfg_height,
  input  logic [511:0] cfg_base,
  output logic item_accepted,
  output logic [15:0] item_id,
  output logic tile_valid,
  input  logic tile_ready,
  output tile_t tile
);

  typedef struct packed {
    logic [7:0] item_id;
    logic [3:0] ref_pic;
    logic luma_en;
    logic chroma_en;
    logic [3:0] stride;
    logic [15:0] luma_base;
    logic [15:0] chroma_base;
    logic [8:0] luma_column_first;
    logic [8:0] luma_column_last;
    logic [9:0] luma_row_first;
    logic [9:0] luma_row_last;
    logic [8:0] chroma_column_first;
    logic [8:0] chroma_column_last;
    logic [8:0] chroma_row_first;
    logic [8:0] chroma_row_last;
  } walk_t;

  // value is two's complement, the result lies in 0 to size - 1
  function automatic logic [11:0] clamp_end(input logic [14:0] value, input logic [11:0] size);
    if (value[14]) begin
      clamp_end = 12'd0;
    end else if (value[13:0] >= {2'b00, size}) begin
      clamp_end = size - 12'd1;
    end else begin
      clamp_end = value[11:0];
    end
  endfunction

  motion_t motion;
  logic accept;
  logic capture_valid;
  logic capture_valid_next;
  logic capture_move;
  logic capture_clk;
  motion_t capture_item;
  logic [11:0] capture_width;
  logic [11:0] capture_height;
  logic [31:0] capture_base;

  logic [14:0] luma_x;
  logic [14:0] luma_y;
  logic [13:0] chroma_x;
  logic [13:0] chroma_y;

  logic span_valid;
  logic span_valid_next;
  logic span_move;
  logic span_clk;
  logic [14:0] span_luma_left;
  logic [14:0] span_luma_right;
  logic [14:0] span_luma_top;
  logic [14:0] span_luma_bottom;
  logic [13:0] span_chroma_left;
  logic [13:0] span_chroma_right;
  logic [13:0] span_chroma_top;
  logic [13:0] span_chroma_bottom;
  logic [11:0] span_width;
  logic [11:0] span_height;
  logic [31:0] span_base;
  logic [7:0] span_item_id;
  logic [3:0] span_ref_pic;
  logic span_luma_en;
  logic span_chroma_en;

  logic [11:0] chroma_width;
  logic [11:0] chroma_height;
  walk_t walk_in;

  logic push;
  logic pop;
  logic head_valid;
  logic head_valid_next;
  logic head_load;
  logic head_clk;
  walk_t head;
  logic tail_valid;
  logic tail_valid_next;
  logic tail_load;
  logic tail_clk;
  walk_t tail;

  logic advance;
  logic continue_item;
  logic load_tile;
  logic tile_clk;
  logic [8:0] column_first;
  logic [8:0] column_last;
  logic [9:0] row_last;
  logic column_end;
  logic row_end;
  logic column_next_end;
  logic row_next_end;
  logic luma_single;
  logic chroma_single;
  logic plane_final;
  logic next_last;
  logic next_chroma;
  logic [8:0] next_column;
  logic [9:0] next_row;
  tile_t next_tile;

  // capture at the pins
  assign motion = mv_data;
  assign accept = mv_valid & mv_ready;

  // the base pair is picked with the ref_pic at the pins, so the item keeps the bases of its own acceptance cycle
  rfs_clock_gate u_capture_gate (
    .clk(core_clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_item <= '0;
      capture_width <= '0;
      capture_height <= '0;
      capture_base <= '0;
    end else begin
      capture_item <= motion;
      capture_width <= cfg_width;
      capture_height <= cfg_height;
      capture_base <= cfg_base[{motion.ref_pic, 5'd0} +: 32];
    end
  end

  assign item_id = capture_item.item_id;

  // footprint ends before the clamp
  assign luma_x = {3'b000, capture_item.pu_x} + {capture_item.mv_x[17], capture_item.mv_x[17:4]};
  assign luma_y = {3'b000, capture_item.pu_y} + {capture_item.mv_y[17], capture_item.mv_y[17:4]};
  assign chroma_x = {3'b000, capture_item.pu_x[11:1]} + {capture_item.mv_x[17], capture_item.mv_x[17:5]};
  assign chroma_y = {3'b000, capture_item.pu_y[11:1]} + {capture_item.mv_y[17], capture_item.mv_y[17:5]};

  rfs_clock_gate u_span_gate (
    .clk(core_clk),
    .enable(capture_move),
    .test_enable(scan_en),
    .gated_clk(span_clk)
  );

  always_ff @(posedge span_clk or negedge rst_n) begin
    if (!rst_n) begin
      span_luma_left <= '0;
      span_luma_right <= '0;
      span_luma_top <= '0;
      span_luma_bottom <= '0;
      span_chroma_left <= '0;
      span_chroma_right <= '0;
      span_chroma_top <= '0;
      span_chroma_bottom <= '0;
      span_width <= '0;
      span_height <= '0;
      span_base <= '0;
      span_item_id <= '0;
      span_ref_pic <= '0;
      span_luma_en <= 1'b0;
      span_chroma_en <= 1'b0;
    end else begin
      span_luma_left <= luma_x - 15'd3;
      span_luma_right <= luma_x + {8'd0, capture_item.width_m1} + 15'd4;
      span_luma_top <= luma_y - 15'd3;
      span_luma_bottom <= luma_y + {8'd0, capture_item.height_m1} + 15'd4;
      span_chroma_left <= chroma_x - 14'd1;
      span_chroma_right <= chroma_x + {8'd0, capture_item.width_m1[6:1]} + 14'd2;
      span_chroma_top <= chroma_y - 14'd1;
      span_chroma_bottom <= chroma_y + {8'd0, capture_item.height_m1[6:1]} + 14'd2;
      span_width <= capture_width;
      span_height <= capture_height;
      span_base <= capture_base;
      span_item_id <= capture_item.item_id[7:0];
      span_ref_pic <= capture_item.ref_pic;
      span_luma_en <= capture_item.luma_en;
      span_chroma_en <= capture_item.chroma_en;
    end
  end

  // clamp to the picture
  assign chroma_width = {1'b0, span_width[11:1]};
  assign chroma_height = {1'b0, span_height[11:1]};

  assign walk_in.item_id = span_item_id;
  assign walk_in.ref_pic = span_ref_pic;
  assign walk_in.luma_en = span_luma_en;
  assign walk_in.chroma_en = span_chroma_en;
  assign walk_in.stride = 4'(({1'b0, span_width} + 13'd511) >> 9);
  assign walk_in.luma_base = span_base[15:0];
  assign walk_in.chroma_base = span_base[31:16];
  assign walk_in.luma_column_first = 9'(clamp_end(span_luma_left, span_width) >> 3);
  assign walk_in.luma_column_last = 9'(clamp_end(span_luma_right, span_width) >> 3);
  assign walk_in.luma_row_first = 10'(clamp_end(span_luma_top, span_height) >> 2);
  assign walk_in.luma_row_last = 10'(clamp_end(span_luma_bottom, span_height) >> 2);
  assign walk_in.chroma_column_first = 9'(clamp_end({span_chroma_left[13], span_chroma_left}, chroma_width) >> 2);
  assign walk_in.chroma_column_last = 9'(clamp_end({span_chroma_right[13], span_chroma_right}, chroma_width) >> 2);
  assign walk_in.chroma_row_first = 9'(clamp_end({span_chroma_top[13], span_chroma_top}, chroma_height) >> 2);
  assign walk_in.chroma_row_last = 9'(clamp_end({span_chroma_bottom[13], span_chroma_bottom}, chroma_height) >> 2);

  // item queue
  // an item with neither plane leaves here and never enters the queue
  assign push = span_valid & (span_luma_en | span_chroma_en) & !tail_valid;
  assign span_move = span_valid & (!tail_valid | !(span_luma_en | span_chroma_en));
  assign capture_move = capture_valid & (!span_valid | span_move);

  assign head_load = pop ? (tail_valid | push) : (push & !head_valid);
  assign tail_load = push & head_valid & !pop;

  rfs_clock_gate u_head_gate (
    .clk(core_clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (tail_valid) begin
      head <= tail;
    end else begin
      head <= walk_in;
    end
  end

  rfs_clock_gate u_tail_gate (
    .clk(core_clk),
    .enable(tail_load),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
    end else begin
      tail <= walk_in;
    end
  end

  // stage occupancy
  assign capture_valid_next = accept | (capture_valid & !capture_move);
  assign span_valid_next = capture_move | (span_valid & !span_move);
  assign head_valid_next = tail_valid | push | (head_valid & !pop);
  assign tail_valid_next = tail_valid ? !pop : tail_load;

  // four items fill the capture, span and queue stages, and a free stage can always move up in the same cycle
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      span_valid <= 1'b0;
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      mv_ready <= 1'b0;
      item_accepted <= 1'b0;
    end else begin
      capture_valid <= capture_valid_next;
      span_valid <= span_valid_next;
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      mv_ready <= cfg_valid & !(capture_valid_next & span_valid_next & head_valid_next & tail_valid_next);
      item_accepted <= accept;
    end
  end

  // tile walk
  // the head item stays queued until its last tile is loaded
  assign advance = !tile_valid | tile_ready;
  assign continue_item = tile_valid & !tile.last;
  assign load_tile = advance & (continue_item | head_valid);
  assign pop = load_tile & next_tile.last;

  assign column_first = tile.chroma ? head.chroma_column_first : head.luma_column_first;
  assign column_last = tile.chroma ? head.chroma_column_last : head.luma_column_last;
  assign row_last = tile.chroma ? {1'b0, head.chroma_row_last} : head.luma_row_last;
  assign column_end = tile.tx == column_last;
  assign row_end = tile.ty == row_last;
  assign column_next_end = (tile.tx + 9'd1) == column_last;
  assign row_next_end = (tile.ty + 10'd1) == row_last;
  assign luma_single = (head.luma_column_first == head.luma_column_last) & (head.luma_row_first == head.luma_row_last);
  assign chroma_single = (head.chroma_column_first == head.chroma_column_last) & (head.chroma_row_first == head.chroma_row_last);
  assign plane_final = tile.chroma | !head.chroma_en;

  // the last flag of the next tile is formed for each step in parallel, to keep pop short
  always_comb begin
    next_chroma = tile.chroma;
    next_column = tile.tx;
    next_row = tile.ty;
    next_last = 1'b0;
    if (!continue_item) begin
      next_chroma = !head.luma_en;
      next_column = head.luma_en ? head.luma_column_first : head.chroma_column_first;
      next_row = head.luma_en ? head.luma_row_first : {1'b0, head.chroma_row_first};
      next_last = head.luma_en ? (luma_single & !head.chroma_en) : chroma_single;
    end else if (!column_end) begin
      next_column = tile.tx + 9'd1;
      next_last = column_next_end & row_end & plane_final;
    end else if (!row_end) begin
      next_column = column_first;
      next_row = tile.ty + 10'd1;
      next_last = (column_first == column_last) & row_next_end & plane_final;
    end else begin
      next_chroma = 1'b1;
      next_column = head.chroma_column_first;
      next_row = {1'b0, head.chroma_row_first};
      next_last = chroma_single;
    end
  end

  assign next_tile.item_id = head.item_id;
  assign next_tile.last = next_last;
  assign next_tile.chroma = next_chroma;
  assign next_tile.ref_pic = head.ref_pic;
  assign next_tile.base = next_chroma ? head.chroma_base : head.luma_base;
  assign next_tile.stride = head.stride;
  assign next_tile.ty = next_row;
  assign next_tile.tx = next_column;

  rfs_clock_gate u_tile_gate (
    .clk(core_clk),
    .enable(load_tile),
    .test_enable(scan_en),
    .gated_clk(tile_clk)
  );

  always_ff @(posedge tile_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile <= '0;
    end else begin
      tile <= next_tile;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
    end else if (advance) begin
      tile_valid <= continue_item | head_valid;
    end
  end

endmodule
