`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_HALF = 4.3475;
  localparam real APB_HALF = 10.0;
  localparam int SETTLE = 5;
  localparam int REPORT_LIMIT = 10;

  logic core_clk;
  logic core_rst_n;
  logic mv_valid;
  wire mv_ready;
  logic [95:0] mv_data;
  wire mreq_valid;
  logic mreq_ready;
  wire [47:0] mreq_data;
  logic mret_valid;
  logic [63:0] mret_data;
  logic [9:0] mret_tag;
  wire mret_credit;
  wire pix_valid;
  wire [63:0] pix_data;
  logic pix_credit;
  logic apb_pclk;
  logic apb_presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [8:0] scan_out;

  integer seed;
  logic traffic;
  logic core_armed;
  logic apb_armed;
  int core_since_release;
  int apb_since_release;
  int checks;
  int unknowns;
  int hangs;
  string phase;

  int items;
  int requests;
  int beats_in;
  int beats_out;
  int apb_done;
  int apb_errors;
  int phase_beats;

  rfs_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .mv_valid(mv_valid),
    .mv_ready(mv_ready),
    .mv_data(mv_data),
    .mreq_valid(mreq_valid),
    .mreq_ready(mreq_ready),
    .mreq_data(mreq_data),
    .mret_valid(mret_valid),
    .mret_data(mret_data),
    .mret_tag(mret_tag),
    .mret_credit(mret_credit),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_credit(pix_credit),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // clocks, asynchronous to each other
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #3.1;
    forever #(APB_HALF) apb_pclk = ~apb_pclk;
  end

  // every input known from time 0
  initial begin
    $timeformat(-9, 1, " ns", 0);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    mv_valid = 1'b0;
    mv_data = '0;
    mreq_ready = 1'b0;
    mret_valid = 1'b0;
    mret_data = '0;
    mret_tag = '0;
    pix_credit = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    traffic = 1'b0;
    core_armed = 1'b0;
    apb_armed = 1'b0;
    checks = 0;
    unknowns = 0;
    hangs = 0;
    items = 0;
    requests = 0;
    beats_in = 0;
    beats_out = 0;
    apb_done = 0;
    apb_errors = 0;
    phase_beats = 0;
    phase = "reset";
  end

  // checks start a few cycles after the first release of each reset and then stay on
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_since_release <= 0;
    end else begin
      core_since_release <= core_since_release + 1;
      if (core_since_release == SETTLE) begin
        core_armed <= 1'b1;
      end
    end
  end

  always @(posedge apb_pclk or negedge apb_presetn) begin
    if (!apb_presetn) begin
      apb_since_release <= 0;
    end else begin
      apb_since_release <= apb_since_release + 1;
      if (apb_since_release == SETTLE) begin
        apb_armed <= 1'b1;
      end
    end
  end

  task automatic known(input string name, input logic [63:0] value, input logic [63:0] mask);
    checks++;
    if ((^(value & mask)) === 1'bx) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("fourstate: UNKNOWN %s = %h at %0t (%s)", name, value & mask, $realtime, phase);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (core_armed) begin
      known("mv_ready", 64'(mv_ready), 64'd1);
      known("mreq_valid", 64'(mreq_valid), 64'd1);
      known("mret_credit", 64'(mret_credit), 64'd1);
      known("pix_valid", 64'(pix_valid), 64'd1);
      if (mreq_valid === 1'b1) begin
        known("mreq_data", 64'(mreq_data), {16'd0, {48{1'b1}}});
      end
      if (pix_valid === 1'b1) begin
        known("pix_data", pix_data, {64{1'b1}});
      end
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_armed) begin
      known("apb_pready", 64'(apb_pready), 64'd1);
      known("apb_pslverr", 64'(apb_pslverr), 64'd1);
      if (apb_pready === 1'b1) begin
        known("apb_prdata", 64'(apb_prdata), {32'd0, {32{1'b1}}});
      end
    end
  end

  // motion source, reset with the core
  always @(posedge core_clk) begin
    if (mv_valid === 1'b1 && mv_ready === 1'b1) begin
      items++;
    end
    #0.5;
    if (!core_rst_n) begin
      mv_valid = 1'b0;
    end else if (mv_valid && mv_ready === 1'b1) begin
      mv_valid = 1'b0;
    end
    if (!mv_valid) begin
      mv_data = {$random(seed), $random(seed), $random(seed)};
      if (core_rst_n && traffic && ($random(seed) & 7) == 0) begin
        mv_valid = 1'b1;
        mv_data[17:0] = 18'($signed(($random(seed) % 256)));
        mv_data[35:18] = 18'($signed(($random(seed) % 256)));
        mv_data[47:36] = 12'(($random(seed) & 32'h7ff) % 1900);
        mv_data[59:48] = 12'(($random(seed) & 32'h7ff) % 1060);
        mv_data[66:60] = 7'($random(seed) & 15);
        mv_data[73:67] = 7'($random(seed) & 15);
        mv_data[77:74] = 4'($random(seed) & 3);
        mv_data[95:80] = 16'(items);
      end
    end
  end

  // memory controller, in-order bursts of four beats within its credits
  logic [9:0] tags [0:1023];
  int tag_head;
  int tag_tail;
  int memory_credits;
  int beat;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      tag_head = 0;
      tag_tail = 0;
      memory_credits = 0;
      beat = 0;
    end else begin
      if (mreq_valid === 1'b1 && mreq_ready) begin
        tags[tag_tail % 1024] = mreq_data[36:27];
        tag_tail++;
        requests++;
      end
      if (mret_credit === 1'b1) begin
        memory_credits++;
      end
      if (mret_valid) begin
        beats_in++;
      end
    end
    #0.5;
    mreq_ready = core_rst_n && (($random(seed) & 3) != 0);
    mret_valid = 1'b0;
    mret_data = {$random(seed), $random(seed)};
    if (core_rst_n && tag_head != tag_tail && memory_credits > 0 && ($random(seed) & 3) != 0) begin
      mret_valid = 1'b1;
      mret_tag = tags[tag_head % 1024];
      memory_credits--;
      beat++;
      if (beat == 4) begin
        beat = 0;
        tag_head++;
      end
    end
  end

  // interpolator, 16 credits from ten cycles after the core release and one back per beat
  int interpolator_age;
  int owed;
  logic [2:0] returning;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      interpolator_age = 0;
      owed = 0;
      returning = '0;
    end else begin
      interpolator_age++;
      if (interpolator_age == 10) begin
        owed += 16;
      end
      if (returning[2]) begin
        owed++;
      end
      returning = {returning[1:0], pix_valid === 1'b1};
      if (pix_valid === 1'b1) begin
        beats_out++;
        phase_beats++;
      end
    end
    #0.5;
    pix_credit = 1'b0;
    if (core_rst_n && owed > 0) begin
      pix_credit = 1'b1;
      owed--;
    end
  end

  // apb master
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge apb_pclk);
    #1;
    if (!apb_presetn) begin
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge apb_pclk);
      if (!apb_presetn || apb_pready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 500) begin
        hangs++;
        $display("fourstate: HANG apb access to %h at %0t (%s)", address, $realtime, phase);
        break;
      end
    end
    if (apb_presetn && apb_pready === 1'b1) begin
      apb_done++;
      if (apb_pslverr === 1'b1) begin
        apb_errors++;
      end
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'($random(seed));
    apb_pwdata = $random(seed);
  endtask

  task automatic configure;
    apb_access(1'b1, 12'h004, {4'd0, 12'd1080, 4'd0, 12'd1920});
    apb_access(1'b1, 12'h008, 32'($random(seed) & 127));
    for (int picture = 0; picture < 4; picture++) begin
      apb_access(1'b1, 12'(12'h100 + 4 * picture), $random(seed));
    end
    apb_access(1'b1, 12'h000, 32'd1);
  endtask

  task automatic random_apb(input int accesses);
    logic [11:0] address;
    for (int access = 0; access < accesses; access++) begin
      case ($random(seed) & 7)
        0: apb_access(1'b1, 12'h010, 32'd0);
        1: apb_access(1'b1, 12'h008, 32'($random(seed) & 127));
        2: apb_access(1'b1, 12'(($random(seed) & 12'hfff) | 12'h800), $random(seed));
        default: begin
          address = ($random(seed) & 1) ? 12'(($random(seed) & 15) * 4) : 12'($random(seed));
          apb_access(1'b0, address, 32'd0);
        end
      endcase
      repeat ($random(seed) & 3) @(posedge apb_pclk);
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic require_beats(input string name);
    $display("fourstate: %0d beats out %s", phase_beats, name);
    if (phase_beats == 0) begin
      hangs++;
      $display("fourstate: NO TRAFFIC %s", name);
    end
    phase_beats = 0;
  endtask

  initial begin
    // both resets from time 0, apb released first
    #100;
    apb_presetn = 1'b1;
    #37;
    core_rst_n = 1'b1;
    phase = "idle";
    core_cycles(60);

    phase = "traffic";
    configure();
    traffic = 1'b1;
    fork
      core_cycles(600);
      random_apb(12);
    join
    require_beats("in the first traffic");

    // core reset alone, in mid-traffic, with an access in the first cycle after it
    phase = "core reset";
    @(posedge core_clk);
    #1.3;
    core_rst_n = 1'b0;
    #100;
    core_rst_n = 1'b1;
    fork
      apb_access(1'b0, 12'h00c, 32'd0);
      core_cycles(500);
      random_apb(10);
    join
    require_beats("after the core reset");

    // apb reset alone, in mid-traffic
    phase = "apb reset";
    fork
      apb_access(1'b0, 12'h014, 32'd0);
      begin
        #27.3;
        apb_presetn = 1'b0;
        #100;
        apb_presetn = 1'b1;
      end
    join
    apb_access(1'b0, 12'h000, 32'd0);
    configure();
    fork
      core_cycles(400);
      random_apb(8);
    join
    require_beats("after the apb reset");

    // both resets together
    phase = "both resets";
    #5.9;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    #100;
    apb_presetn = 1'b1;
    core_rst_n = 1'b1;
    configure();
    fork
      core_cycles(400);
      random_apb(8);
    join
    require_beats("after both resets");

    $display("fourstate: %0d items, %0d requests, %0d beats in, %0d beats out, %0d apb accesses (%0d with pslverr)",
             items, requests, beats_in, beats_out, apb_done, apb_errors);
    if (!core_armed || !apb_armed || checks == 0) begin
      $display("FOURSTATE FAIL: the checks never started");
    end else if (unknowns > 0 || hangs > 0) begin
      $display("FOURSTATE FAIL: %0d unknown of %0d samples, %0d stalls", unknowns, checks, hangs);
    end else begin
      $display("FOURSTATE PASS: %0d samples of control outputs, none unknown", checks);
    end
    $finish;
  end

endmodule
