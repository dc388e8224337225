module rfs_apb_master (
  input logic pclk,
  input logic presetn,
  output logic psel,
  output logic penable,
  output logic pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input logic [31:0] prdata,
  input logic pready,
  input logic pslverr
);
  import rfs_tb_pkg::*;

  int timeout_cycles = 2000;
  int errors;
  int last_wait_cycles;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
    errors = 0;
    last_wait_cycles = 0;
  end

  task automatic report(string message);
    errors++;
    if (errors <= 20) $display("ERROR apb master, %0t: %s", $time, message);
  endtask

  always @(negedge presetn) begin
    psel <= 0;
    penable <= 0;
  end

  // an access ends early, with aborted set, when apb_presetn falls
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, output bit aborted);
    int waited;
    read_data = '0;
    error = 0;
    aborted = 0;

    @(posedge pclk);
    #1;
    if (!presetn) begin
      aborted = 1;
      return;
    end
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'h0;

    @(posedge pclk);
    #1;
    if (!presetn) begin
      aborted = 1;
      return;
    end
    penable = 1;

    waited = 0;
    forever begin
      @(posedge pclk or negedge presetn);
      if (!presetn) begin
        aborted = 1;
        break;
      end
      if (pready) begin
        if (waited == 0) report($sformatf("access to 0x%03h completed with no wait state", address));
        read_data = prdata;
        error = pslverr;
        if ((write || !is_readable(address)) && prdata != 0)
          report($sformatf("apb_prdata 0x%08h on an access to 0x%03h that is no read of a mapped register", prdata, address));
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        report($sformatf("access to 0x%03h got no apb_pready in %0d cycles", address, timeout_cycles));
        aborted = 1;
        break;
      end
    end
    last_wait_cycles = waited;

    #1;
    psel = 0;
    penable = 0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit aborted;
    access(1, address, data, unused, error, aborted);
    if (aborted) error = 1;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    access(0, address, 32'h0, data, error, aborted);
    if (aborted) error = 1;
  endtask

endmodule
