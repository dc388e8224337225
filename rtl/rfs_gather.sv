module rfs_gather (
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] rob_valid,
  input  logic [3:0][63:0] rob_data,
  output logic pix_valid,
  output logic [63:0] pix_data
);

  logic [3:0] channel_valid;
  logic [3:0][63:0] channel_data;
  logic [3:0] channel_clk;
  logic [3:0][63:0] channel_masked;
  logic gather_load;
  logic gather_clk;
  logic gather_valid;
  logic [63:0] gather_data;
  logic output_clk;

  // channel registers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_valid <= '0;
    end else begin
      channel_valid <= rob_valid;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_channel
    rfs_clock_gate u_channel_gate (
      .clk(core_clk),
      .enable(rob_valid[s]),
      .test_enable(scan_en),
      .gated_clk(channel_clk[s])
    );

    always_ff @(posedge channel_clk[s]) begin
      channel_data[s] <= rob_data[s];
    end

    assign channel_masked[s] = channel_data[s] & {64{channel_valid[s]}};
  end

  // four-to-one select, one-hot by construction
  assign gather_load = |channel_valid;

  rfs_clock_gate u_gather_gate (
    .clk(core_clk),
    .enable(gather_load),
    .test_enable(scan_en),
    .gated_clk(gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_data <= channel_masked[0] | channel_masked[1] | channel_masked[2] | channel_masked[3];
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= gather_load;
    end
  end

  // output register
  rfs_clock_gate u_output_gate (
    .clk(core_clk),
    .enable(gather_valid),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    pix_data <= gather_data;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
    end else begin
      pix_valid <= gather_valid;
    end
  end

endmodule
