module rfs_rob
  import rfs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic write_enable,
  input  logic [SLOT_BITS+1:0] write_address,
  input  logic [63:0] write_data,
  input  logic read_enable,
  input  logic [SLOT_BITS+1:0] read_address,
  output logic beat_valid,
  output logic [63:0] beat_data
);

  localparam int TOP = SLOT_BITS + 1;

  logic [1:0] bank_write;
  logic [1:0] bank_read;
  logic [1:0] read_pending;
  logic [1:0] capture_clock_low;
  logic [1:0] capture_clock_high;
  logic [31:0] macro_low [2];
  logic [31:0] macro_high [2];
  logic [31:0] captured_low [2];
  logic [31:0] captured_high [2];
  logic captured_valid;
  logic captured_bank;

  // bank decode
  assign bank_write[0] = write_enable & ~write_address[TOP];
  assign bank_write[1] = write_enable & write_address[TOP];
  assign bank_read[0] = read_enable & ~read_address[TOP];
  assign bank_read[1] = read_enable & read_address[TOP];

  rfs_sram_512x32 u_bank0_lo (
    .clk(clk),
    .write_en(bank_write[0]),
    .write_addr(write_address[TOP-1:0]),
    .write_data(write_data[31:0]),
    .read_en(bank_read[0]),
    .read_addr(read_address[TOP-1:0]),
    .read_data(macro_low[0])
  );

  rfs_sram_512x32 u_bank0_hi (
    .clk(clk),
    .write_en(bank_write[0]),
    .write_addr(write_address[TOP-1:0]),
    .write_data(write_data[63:32]),
    .read_en(bank_read[0]),
    .read_addr(read_address[TOP-1:0]),
    .read_data(macro_high[0])
  );

  rfs_sram_512x32 u_bank1_lo (
    .clk(clk),
    .write_en(bank_write[1]),
    .write_addr(write_address[TOP-1:0]),
    .write_data(write_data[31:0]),
    .read_en(bank_read[1]),
    .read_addr(read_address[TOP-1:0]),
    .read_data(macro_low[1])
  );

  rfs_sram_512x32 u_bank1_hi (
    .clk(clk),
    .write_en(bank_write[1]),
    .write_addr(write_address[TOP-1:0]),
    .write_data(write_data[63:32]),
    .read_en(bank_read[1]),
    .read_addr(read_address[TOP-1:0]),
    .read_data(macro_high[1])
  );

  // read registers at the macro pins
  // the macro output goes straight into its register, since the access leaves little of the cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 2'b00;
    end else begin
      read_pending <= bank_read;
    end
  end

  // one gate per macro, because the low and high halves are placed in different columns
  for (genvar bank = 0; bank < 2; bank++) begin : g_capture
    rfs_clock_gate u_low_gate (
      .clk(clk),
      .enable(read_pending[bank]),
      .test_enable(scan_en),
      .gated_clk(capture_clock_low[bank])
    );

    rfs_clock_gate u_high_gate (
      .clk(clk),
      .enable(read_pending[bank]),
      .test_enable(scan_en),
      .gated_clk(capture_clock_high[bank])
    );

    logic [31:0] low;
    logic [31:0] high;

    always_ff @(posedge capture_clock_low[bank]) begin
      low <= macro_low[bank];
    end

    always_ff @(posedge capture_clock_high[bank]) begin
      high <= macro_high[bank];
    end

    assign captured_low[bank] = low;
    assign captured_high[bank] = high;
  end

  // bank select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
      captured_bank <= 1'b0;
    end else begin
      captured_valid <= |read_pending;
      captured_bank <= read_pending[1];
    end
  end

  assign beat_valid = captured_valid;
  assign beat_data = {captured_high[captured_bank], captured_low[captured_bank]};

endmodule
