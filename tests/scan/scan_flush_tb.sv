`timescale 1ns/1ps

module scan_flush_tb;

`ifdef SCAN_LEVEL_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MARGIN = 64;

  logic clock;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  int expected [CHAINS];
  int measured [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int compared [CHAINS];
  int longest;
  int segment;
  int cycles;
  int value;

  // shift clocks at 25 MHz, resets inactive
  initial clock = 1'b0;
  always #20 clock = ~clock;

`ifdef SCAN_LEVEL_TOP
  rfs_top dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .mv_valid(1'b0),
    .mv_ready(),
    .mv_data(96'd0),
    .mreq_valid(),
    .mreq_ready(1'b0),
    .mreq_data(),
    .mret_valid(1'b0),
    .mret_data(64'd0),
    .mret_tag(10'd0),
    .mret_credit(),
    .pix_valid(),
    .pix_data(),
    .pix_credit(1'b0),
    .apb_pclk(clock),
    .apb_presetn(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  rfs_slice dut (
    .core_clk(clock),
    .rst_n(1'b1),
    .disp_valid(1'b0),
    .disp_data(40'd0),
    .disp_newest(10'd0),
    .disp_credit(),
    .ret_valid(1'b0),
    .ret_slot(8'd0),
    .ret_beat(2'd0),
    .ret_data(64'd0),
    .req_valid(),
    .req_data(),
    .req_credit(1'b0),
    .rob_read(1'b0),
    .rob_valid(),
    .rob_data(),
    .hd_count(),
    .cfg_age_cap(10'd0),
    .stat_issue(),
    .stat_hit(),
    .stat_urgent(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Patterns in five segments of one chain length plus margin each: zeros, a walking one,
  // alternating bits, pseudo-random bits, zeros.
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] hash;
    if (cycle < 0) begin
      return 1'bx;
    end
    if (cycle < segment) begin
      return 1'b0;
    end
    if (cycle < 2 * segment) begin
      return cycle == segment;
    end
    if (cycle < 3 * segment) begin
      return cycle[0] ^ chain[0];
    end
    if (cycle < 4 * segment) begin
      hash = (cycle * 32'h9e3779b1) ^ (chain * 32'h85ebca6b);
      hash = hash ^ (hash >> 15);
      hash = hash * 32'h2c1b3c6d;
      hash = hash ^ (hash >> 12);
      return hash[16];
    end
    return 1'b0;
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan_flush: ERROR no +length%0d", chain);
        $finish;
      end
      expected[chain] = value;
      measured[chain] = -1;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      compared[chain] = 0;
      if (value > longest) begin
        longest = value;
      end
    end
    segment = longest + MARGIN;
    cycles = 5 * segment;
    $display("scan_flush: %0d chains, longest expected %0d, %0d shift cycles", CHAINS, longest, cycles);

    // sample before each rising edge, drive after it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= segment && measured[chain] < 0 && scan_out[chain] === 1'b1) begin
          measured[chain] = cycle - segment;
        end
        if (cycle >= expected[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern(chain, cycle - expected[chain])) begin
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
            end
            wrong[chain]++;
          end
        end
      end
      @(posedge clock);
      #2;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_flush: chain %0d expected %0d measured %0d wrong %0d of %0d first %0d",
               chain, expected[chain], measured[chain], wrong[chain], compared[chain], first_wrong[chain]);
    end
    $display("scan_flush: done");
    $finish;
  end

endmodule
