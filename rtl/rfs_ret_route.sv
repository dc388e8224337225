module rfs_ret_route
  import rfs_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic mret_valid,
  input  logic [63:0] mret_data,
  input  logic [9:0] mret_tag,
  output logic mret_credit,
  output logic [3:0] ret_valid,
  output logic [7:0] ret_slot,
  output logic [1:0] ret_beat,
  output logic [63:0] ret_data
);

  logic [3:0] slice_select;
  logic [1:0] beat_count;
  logic return_clk;
  logic returned;
  logic [4:0] credit_phase;
  logic initial_due;

  // return register
  assign slice_select = 4'b0001 << mret_tag[9:8];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid <= '0;
      beat_count <= '0;
    end else begin
      ret_valid <= {4{mret_valid}} & slice_select;
      beat_count <= beat_count + {1'b0, mret_valid};
    end
  end

  rfs_clock_gate u_return_gate (
    .clk(core_clk),
    .enable(mret_valid),
    .test_enable(scan_en),
    .gated_clk(return_clk)
  );

  // the beat index is a running count, because bursts never interleave
  always_ff @(posedge return_clk) begin
    ret_slot <= mret_tag[7:0];
    ret_beat <= beat_count;
    ret_data <= mret_data;
  end

  // return credits
  // initial credits wait eight cycles after reset and give way to a returned credit,
  // which must leave exactly two cycles after its beat
  assign returned = |ret_valid;
  assign initial_due = (credit_phase >= 5'd8) & (credit_phase < 5'(8 + RETURN_CREDITS));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_phase <= '0;
      mret_credit <= 1'b0;
    end else begin
      if ((credit_phase < 5'(8 + RETURN_CREDITS)) & ~(initial_due & returned)) begin
        credit_phase <= credit_phase + 5'd1;
      end
      mret_credit <= returned | initial_due;
    end
  end

endmodule
