module withdrawn_link (
  input  logic clk,
  output logic [31:0] read_data
);

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .B_CLK(clk),
    .B_DOUT(read_data)
  );

endmodule
