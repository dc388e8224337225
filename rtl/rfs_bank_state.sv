module rfs_bank_state
  import rfs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic update_valid,
  input  logic update_bank,
  input  logic [ROW_BITS-1:0] update_row,
  input  logic query_bank,
  input  logic [ROW_BITS-1:0] query_row,
  output logic query_open_hit
);

  logic [1:0] open_valid;
  logic [ROW_BITS-1:0] open_row [2];
  logic [1:0] row_load;
  logic [1:0] row_clock;
  logic update_same_bank;
  logic stored_hit;

  // open row per bank
  assign row_load[0] = update_valid & ~update_bank;
  assign row_load[1] = update_valid & update_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 2'b00;
    end else begin
      open_valid <= open_valid | row_load;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    rfs_clock_gate u_row_gate (
      .clk(clk),
      .enable(row_load[bank]),
      .test_enable(scan_en),
      .gated_clk(row_clock[bank])
    );

    logic [ROW_BITS-1:0] row;

    always_ff @(posedge row_clock[bank]) begin
      row <= update_row;
    end

    assign open_row[bank] = row;
  end

  // an issue still on its way in wins over the stored row
  assign update_same_bank = update_valid & (update_bank == query_bank);
  assign stored_hit = open_valid[query_bank] & (open_row[query_bank] == query_row);
  assign query_open_hit = update_same_bank ? (update_row == query_row) : stored_hit;

endmodule
