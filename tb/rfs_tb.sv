module rfs_tb;
  import rfs_tb_pkg::*;

  // clocks
  logic core_clk;
  logic apb_pclk;
  real core_period_ns;
  real apb_period_ns;

  // resets
  logic core_rst_n;
  logic apb_presetn;
  logic scan_mode;

  // ports
  logic mv_valid;
  logic mv_ready;
  logic [95:0] mv_data;
  logic mreq_valid;
  logic mreq_ready;
  logic [47:0] mreq_data;
  logic mret_valid;
  logic [63:0] mret_data;
  logic [9:0] mret_tag;
  logic mret_credit;
  logic pix_valid;
  logic [63:0] pix_data;
  logic pix_credit;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [8:0] scan_out;

  string test_name;
  int seed;

  // sustained workload
  localparam int WORKLOAD_SEEDS = 9;
  localparam int WORKLOAD_BURSTS = 5000;
  int workload_seeds;
  logic [95:0] case_items [0:4095];
  logic [31:0] case_bursts [0:16383];
  int bench_errors;
  int next_item_id;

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
    .scan_mode(scan_mode),
    .scan_in(9'b0),
    .scan_out(scan_out)
  );

  rfs_memory_model u_memory (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .request_valid(mreq_valid),
    .request_ready(mreq_ready),
    .request_data(mreq_data),
    .return_valid(mret_valid),
    .return_data(mret_data),
    .return_tag(mret_tag),
    .return_credit(mret_credit)
  );

  rfs_interpolator_model u_interpolator (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .beat_valid(pix_valid),
    .credit(pix_credit)
  );

  rfs_motion_source u_motion (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .valid(mv_valid),
    .ready(mv_ready),
    .data(mv_data)
  );

  rfs_apb_master u_apb (
    .pclk(apb_pclk),
    .presetn(apb_presetn),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  rfs_scoreboard u_scoreboard (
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
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_mode(scan_mode)
  );

  // core clock from +period_ns
  initial begin
    core_clk = 0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 8.695;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // apb clock, 20 ns with a few ps of jitter so that it never locks to the core clock
  initial begin
    apb_pclk = 0;
    apb_period_ns = 20.0;
    #(3.1);
    forever begin
      #(apb_period_ns / 2.0 + 0.001 * ($urandom_range(6) - 3.0));
      apb_pclk = ~apb_pclk;
    end
  end

  // both resets fall after 100 ns, so the reset synchronizers have driven their outputs high first
  // and every flip-flop behind a gated clock sees an asserting edge
  initial begin
    core_rst_n = 1;
    apb_presetn = 1;
    scan_mode = 0;
    bench_errors = 0;
    next_item_id = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("seeds=%d", workload_seeds)) workload_seeds = WORKLOAD_SEEDS;
    void'($urandom(seed));
    #100;
    core_rst_n = 0;
    apb_presetn = 0;

    case (test_name)
      "workload": test_workload();
      "rowhit": test_rowhit();
      "agecap": test_agecap();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "both_resets": test_both_resets();
      "release_skew": test_release_skew();
      "config": test_config();
      "base_write": test_base_write();
      "corners": test_corners();
      "starvation": test_starvation();
      "cases": test_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // the workload's limit grows with its number of streams, read once the plusargs are in
  initial begin
    int limit_us;
    #1;
    limit_us = test_name == "workload" ? 500 + 250 * workload_seeds : 2000;
    #(1000.0 * limit_us);
    fail($sformatf("watchdog: the run did not finish in %0d us", limit_us));
    finish_run();
  end

  task automatic fail(string message);
    bench_errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  task automatic finish_run();
    int errors;
    if (u_scoreboard.latency_count > 0) begin
      $display("FIGURE retire_latency_cycles %0d", u_scoreboard.latency_max);
      if (u_scoreboard.latency_min != u_scoreboard.latency_max)
        fail($sformatf("retire latency ranged from %0d to %0d cycles", u_scoreboard.latency_min,
                       u_scoreboard.latency_max));
    end
    errors = error_total();
    $display("run %s: %0d items, %0d bursts retired, %0d errors", test_name, u_scoreboard.items_total,
             u_scoreboard.bursts_total, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  function automatic int error_total();
    return bench_errors + u_scoreboard.errors + u_apb.errors + u_memory.errors + u_interpolator.errors;
  endfunction

  // configurations
  function automatic config_t standard_config();
    config_t value;
    value = reset_config();
    value.cfg_valid = 1;
    value.width = 12'd1920;
    value.height = 12'd1080;
    value.age_cap = 10'd64;
    for (int n = 0; n < 16; n++) begin
      value.luma_base[n] = 16'(n * 16'h0100);
      value.chroma_base[n] = 16'(16'h8000 + n * 16'h0100);
    end
    return value;
  endfunction

  function automatic config_t shuffled_config(int width, int height, int age_cap);
    config_t value;
    value = standard_config();
    value.width = 12'(width);
    value.height = 12'(height);
    value.age_cap = 10'(age_cap);
    for (int n = 0; n < 16; n++) begin
      value.luma_base[n] = 16'($urandom);
      value.chroma_base[n] = 16'($urandom);
    end
    return value;
  endfunction

  // items
  function automatic logic [95:0] random_item(config_t settings, int largest_shift, int reach, int pictures);
    int width;
    int height;
    int pu_x;
    int pu_y;
    int mv_x;
    int mv_y;
    width = 4 << $urandom_range(largest_shift);
    height = 4 << $urandom_range(largest_shift);
    pu_x = $urandom_range(int'(settings.width) - width) & ~3;
    pu_y = $urandom_range(int'(settings.height) - height) & ~3;
    mv_x = int'($urandom_range(32 * reach)) - 16 * reach;
    mv_y = int'($urandom_range(32 * reach)) - 16 * reach;
    next_item_id++;
    return motion_item(pu_x, pu_y, width, height, mv_x, mv_y, $urandom_range(pictures - 1), 1, 1, next_item_id);
  endfunction

  // an item whose luma footprint is tile column tx, tile rows ty and ty + 1
  function automatic logic [95:0] tile_item(int tx, int ty);
    next_item_id++;
    return motion_item(8 * tx + 3, 4 * ty + 3, 1, 1, 0, 0, 0, 1, 0, next_item_id);
  endfunction

  // one chroma tile on the even bank of a slice, in one of 64 rows that differ under standard_config
  function automatic logic [95:0] window_item(int slice, int row_index, int column);
    int tx;
    int ty;
    tx = 4 * (16 * (row_index / 16) + column % 16) + 2 * (slice % 2);
    ty = slice / 2;
    next_item_id++;
    return motion_item(8 * tx + 2, 8 * ty + 2, 1, 1, 0, 0, row_index % 16, 0, 1, next_item_id);
  endfunction

  function automatic int burst_total(logic [95:0] item, config_t settings);
    burst_t bursts[$];
    item_bursts(item, settings, settings, 0, bursts);
    return bursts.size();
  endfunction

  // pushes random items until they hold the given number of bursts
  task automatic push_random(config_t settings, int bursts, int largest_shift, int reach, int pictures);
    int total;
    total = 0;
    while (total < bursts) begin
      logic [95:0] item;
      item = random_item(settings, largest_shift, reach, pictures);
      total += burst_total(item, settings);
      u_motion.push(item);
    end
  endtask

  // units of 64x64 blocks in raster order, with motion near a shared vector, as a decoder sends them
  task automatic push_ctu_walk(config_t settings, int bursts);
    int total;
    int ctu_x;
    int ctu_y;
    int global_x;
    int global_y;
    total = 0;
    ctu_x = 0;
    ctu_y = 64 * $urandom_range(int'(settings.height) / 64 - 1);
    global_x = int'($urandom_range(64 * 16)) - 32 * 16;
    global_y = int'($urandom_range(32 * 16)) - 16 * 16;
    while (total < bursts) begin
      int size;
      size = 8 << $urandom_range(2);
      for (int y = 0; y < 64; y += size) begin
        for (int x = 0; x < 64; x += size) begin
          for (int reference = 0; reference < 2; reference++) begin
            logic [95:0] item;
            next_item_id++;
            item = motion_item(ctu_x + x, ctu_y + y, size, size, global_x + int'($urandom_range(128)) - 64,
                               global_y + int'($urandom_range(128)) - 64, reference, 1, 1, next_item_id);
            total += burst_total(item, settings);
            u_motion.push(item);
          end
        end
      end
      ctu_x += 64;
      if (ctu_x + 64 > int'(settings.width)) begin
        ctu_x = 0;
        ctu_y = (ctu_y + 64) % (int'(settings.height) - 63);
      end
    end
  endtask

  // apb helpers
  task automatic write_register_checked(logic [11:0] address, logic [31:0] data);
    bit error;
    u_apb.write(address, data, error);
    if (error) fail($sformatf("write of 0x%08h to 0x%03h ended with apb_pslverr", data, address));
  endtask

  task automatic read_register_checked(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    bit error;
    u_apb.read(address, data, error);
    if (error) fail($sformatf("read of 0x%03h ended with apb_pslverr", address));
    else if ((data & field_mask(address)) != (expected & field_mask(address)))
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  task automatic program_config(config_t value);
    write_register_checked(PIC_SIZE, {4'b0, value.height, 4'b0, value.width});
    write_register_checked(AGE_CAP, {22'b0, value.age_cap});
    for (int n = 0; n < 16; n++) write_register_checked(BASE + 12'(4 * n), {value.chroma_base[n], value.luma_base[n]});
    write_register_checked(CTRL, {31'b0, value.cfg_valid});
  endtask

  task automatic read_back(config_t value);
    read_register_checked(CTRL, read_register(value, CTRL));
    read_register_checked(PIC_SIZE, read_register(value, PIC_SIZE));
    read_register_checked(AGE_CAP, read_register(value, AGE_CAP));
    for (int n = 0; n < 16; n++) read_register_checked(BASE + 12'(4 * n), read_register(value, BASE + 12'(4 * n)));
  endtask

  // polls STATUS until the core is out of reset and no transfer is under way
  task automatic wait_core_ready();
    logic [31:0] data;
    bit error;
    for (int attempt = 0; attempt < 400; attempt++) begin
      u_apb.read(STATUS, data, error);
      if (!error && data[1:0] == 2'b00) return;
    end
    fail("STATUS never showed the core out of reset with no transfer under way");
  endtask

  task automatic start(config_t value);
    core_rst_n = 0;
    apb_presetn = 0;
    #(200.0);
    apb_presetn = 1;
    #(37.0);
    core_rst_n = 1;
    wait_core_ready();
    read_back(reset_config());
    program_config(value);
  endtask

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (!(u_motion.pending() == 0 && u_scoreboard.idle())) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles: %0d items waiting, %0d bursts outstanding", limit,
                       u_motion.pending(), u_scoreboard.outstanding()));
        return;
      end
    end
    if (u_scoreboard.initial_return_credits != RETURN_CREDITS)
      fail($sformatf("%0d initial return credits since the core reset", u_scoreboard.initial_return_credits));
  endtask

  task automatic wait_accepted(int limit);
    int waited;
    waited = 0;
    while (u_motion.pending() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d items still not accepted after %0d cycles", u_motion.pending(), limit));
        return;
      end
    end
  endtask

  // tag of a slice's burst that is still to come, since slots are given in dispatch order
  function automatic int next_tag(int slice, int ahead);
    return slice * SLOTS + (u_scoreboard.slice_bursts[slice].size() + ahead) % SLOTS;
  endfunction

  function automatic string list_text(int values[$]);
    string text;
    text = "";
    foreach (values[i]) text = {text, $sformatf(" %0d", values[i])};
    return text;
  endfunction

  function automatic int request_position(int index);
    foreach (u_scoreboard.request_order[i])
      if (u_scoreboard.request_order[i] == index) return i;
    return -1;
  endfunction

  task automatic wait_requested(int index, int limit);
    int waited;
    waited = 0;
    while (u_scoreboard.burst_count() <= index || u_scoreboard.request_cycle[index] < 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("burst %0d was not requested in %0d cycles", index, limit));
        return;
      end
    end
  endtask

  task automatic wait_returned(int index, int limit);
    int waited;
    waited = 0;
    while (u_scoreboard.burst_count() <= index || u_scoreboard.last_return_cycle[index] < 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("burst %0d did not return in %0d cycles", index, limit));
        return;
      end
    end
  endtask

  // lets one request through the stalled port, so that one request credit returns
  task automatic pass_one_request();
    u_memory.pass_requests = 1;
    wait_core_cycles(40);
  endtask

  task automatic core_reset_pulse(real length_ns);
    core_rst_n = 0;
    #(length_ns);
    core_rst_n = 1;
  endtask

  task automatic apb_reset_pulse(real length_ns);
    apb_presetn = 0;
    #(length_ns);
    apb_presetn = 1;
  endtask

  // checks that an offered item stays refused while CFG_VALID is 0
  task automatic expect_refused(int cycles);
    logic [95:0] item;
    int accepted;
    item = random_item(standard_config(), 2, 8, 4);
    accepted = u_scoreboard.items_accepted;
    u_motion.push(item);
    wait_core_cycles(cycles);
    if (u_scoreboard.items_accepted != accepted || u_motion.pending() == 0)
      fail("an item was accepted while CFG_VALID was 0");
  endtask

  task automatic snapshot_exact();
    write_register_checked(SNAPSHOT, 32'h1);
    read_register_checked(STAT_BURSTS, u_scoreboard.bursts_retired);
    read_register_checked(STAT_ISSUED, u_scoreboard.requests_issued);
    read_register_checked(STAT_HITS, u_scoreboard.requests_hit);
    read_register_checked(STAT_URGENT, u_scoreboard.requests_urgent);
    read_register_checked(STAT_ITEM, {16'b0, u_scoreboard.last_item_id});
  endtask

  task automatic set_workload_partners();
    u_memory.hit_latency = 8;
    u_memory.miss_latency = 20;
    u_memory.jitter = 0;
    u_memory.depth = 48;
    u_memory.ready_low_percent = 0;
    u_memory.gap_percent = 0;
    u_memory.hold_ready_low = 0;
    u_interpolator.initial_credits = 16;
    u_interpolator.withhold = 0;
    u_interpolator.withhold_percent = 0;
  endtask

  task automatic set_busy_partners();
    u_memory.hit_latency = 6;
    u_memory.miss_latency = 30;
    u_memory.jitter = 12;
    u_memory.depth = 24;
    u_memory.ready_low_percent = 20;
    u_memory.gap_percent = 15;
    u_interpolator.initial_credits = 16;
    u_interpolator.withhold_percent = 20;
  endtask

  // one stream, measured between its 40% and 80% bursts
  task automatic workload_stream(config_t settings, int stream_seed, output int rate);
    int bursts;
    int first;
    int last;
    int cycles;
    rate = 0;

    // seeded just before it is drawn, so that the stream depends on its seed alone
    void'($urandom(stream_seed));
    push_ctu_walk(settings, WORKLOAD_BURSTS);
    drain(40000);

    // the window opens once the reorder lag has built up and closes before the input runs dry,
    // about a retire queue ahead of the end
    bursts = u_scoreboard.burst_count();
    first = bursts * 4 / 10;
    last = bursts * 8 / 10;
    if (bursts < 1000 || u_scoreboard.bursts_retired != bursts) begin
      fail($sformatf("the workload of seed %0d retired too few bursts to measure", stream_seed));
      return;
    end
    rate = u_scoreboard.beats_per_kcycle(first, last);
    cycles = u_scoreboard.output_cycle[last] - u_scoreboard.output_cycle[first];
    $display("workload seed %0d: %0d beats per 1000 cycles, bursts %0d to %0d of %0d, %0d beats in %0d cycles",
             stream_seed, rate, first, last, bursts, 4 * (last - first), cycles);
  endtask

  task automatic test_workload();
    int rate;
    int lowest;
    config_t settings;
    if (workload_seeds < 1) begin
      fail("the workload has no seed to run");
      return;
    end
    settings = standard_config();
    set_workload_partners();
    start(settings);

    // a core reset between streams, so that each starts from the reset state as a run of its own would
    lowest = 1 << 30;
    for (int n = 0; n < workload_seeds; n++) begin
      // the reset falls between clock edges to avoid a race with the scoreboard, which samples it at the edge
      if (n > 0) begin
        @(negedge core_clk);
        core_reset_pulse(80.0);
        wait_core_ready();
      end
      workload_stream(settings, seed + n, rate);
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE beats_per_kcycle %0d", lowest);
    // the rate is judged as a figure against its goal, so that a short fall still records it
    if (lowest < 1000)
      $display("note: %0d beats per 1,000 cycles at the lowest of seeds %0d to %0d, below one a cycle", lowest, seed,
               seed + workload_seeds - 1);

    // slice 0 in depth after the measured streams, since the slice's own bench runs this test alone
    deep_window_round(0, WINDOW_DEPTH, -1);
    deep_window_round(0, WINDOW_DEPTH, -1, 1);
    deep_rob_round(0, 200);
    snapshot_exact();
  endtask

  // request order of one slice at the port
  function automatic string order_text(int slice, int base);
    string text;
    text = "";
    foreach (u_scoreboard.request_order[i]) begin
      int index;
      index = u_scoreboard.request_order[i];
      if (index >= base && u_scoreboard.expected[index].bank[2:1] == 2'(slice)) text = {text, $sformatf(" %0d", index)};
    end
    return text;
  endfunction

  task automatic expect_order(int slice, int base, int order[$], string what);
    int position;
    position = 0;
    foreach (u_scoreboard.request_order[i]) begin
      int index;
      index = u_scoreboard.request_order[i];
      if (index >= base && u_scoreboard.expected[index].bank[2:1] == 2'(slice)) begin
        if (position >= order.size() || order[position] != index) begin
          fail($sformatf("%s: slice %0d requested%s", what, slice, order_text(slice, base)));
          return;
        end
        position++;
      end
    end
    if (position != order.size()) fail($sformatf("%s: slice %0d requested only%s", what, slice, order_text(slice, base)));
  endtask

  // stalls the memory, offers tile items, then lets the window choose
  task automatic stalled_round(int columns[$], int rows[$]);
    int start;
    int judged;
    start = u_scoreboard.request_order.size();
    u_memory.hold_ready_low = 1;
    foreach (columns[i]) u_motion.push(tile_item(columns[i], rows[i]));
    wait_accepted(4000);
    wait_core_cycles(200);
    u_memory.hold_ready_low = 0;
    drain(6000);
    check_arbiter_order(start, "stalled tile items", judged);
  endtask

  // deep window on distinct rows behind a stalled memory
  // five prefix bursts leave before the fill arrives, four on the request credits and one more when the
  // arbiter moves the first to the port, so the whole fill waits in the window
  // a mirrored fill gives entry e the reference picture 15 - e % 16, the complement of the plain fill,
  // so that both fills together set and clear every ref_pic bit in every entry
  // a hole column other than the hole's own puts the hit on a prefix tile, for a hole whose own bank is closed
  task automatic deep_window_round(int slice, int depth, int hole, bit mirrored = 0, int hole_column = -1);
    int base;
    int order[$];
    base = u_scoreboard.burst_count();
    u_memory.hold_ready_low = 1;

    for (int i = 0; i < 5; i++) u_motion.push(window_item(slice, 63, i));
    wait_accepted(1000);
    wait_core_cycles(40);

    for (int i = 0; i < depth; i++) begin
      int row_index;
      row_index = mirrored ? 16 * (i / 16) + 15 - i % 16 : i;
      u_motion.push(window_item(slice, i == hole ? 63 : row_index, i == hole && hole_column >= 0 ? hole_column : i));
    end
    wait_accepted(1000);
    wait_core_cycles(40);

    // the hole is the only hit on the prefix row, so one request let through issues it,
    // and a younger burst is dispatched into the freed entry
    if (hole >= 0) begin
      u_memory.pass_requests = 1;
      wait_core_cycles(40);
      u_motion.push(window_item(slice, 40, 9));
      wait_accepted(1000);
      wait_core_cycles(40);
    end
    u_memory.hold_ready_low = 0;
    drain(8000);

    for (int i = 0; i < 5; i++) order.push_back(base + i);
    if (hole >= 0) order.push_back(base + 5 + hole);
    for (int i = 0; i < depth; i++)
      if (i != hole) order.push_back(base + 5 + i);
    if (hole >= 0) order.push_back(base + 5 + depth);
    expect_order(slice, base, order, hole >= 0 ? $sformatf("window of %0d with the hit at %0d", depth, hole) :
                                                 $sformatf("window of %0d", depth));
  endtask

  // A and C on row 1, B on row 2, with C written to the window about when A issues
  // the port takes one request offset cycles before C is offered (after, when negative), so that one request
  // credit lets A issue, and the sweep puts C's allocation in the cycle of A's issue and in the cycle after
  task automatic issue_meets_alloc_round(int slice, int offset);
    int base;
    int order[$];
    int position;
    base = u_scoreboard.burst_count();
    u_memory.hold_ready_low = 1;
    for (int i = 0; i < 5; i++) u_motion.push(window_item(slice, 63, i));
    wait_accepted(1000);
    wait_core_cycles(40);
    u_motion.push(window_item(slice, 1, 0));
    u_motion.push(window_item(slice, 2, 1));
    wait_accepted(1000);
    wait_core_cycles(40);

    fork
      begin
        if (offset < 0) wait_core_cycles(-offset);
        u_memory.pass_requests = 1;
      end
      begin
        if (offset > 0) wait_core_cycles(offset);
        u_motion.push(window_item(slice, 1, 2));
      end
    join
    wait_core_cycles(40);
    u_memory.hold_ready_low = 0;
    drain(4000);

    for (int i = 0; i < 5; i++) order.push_back(base + i);
    order.push_back(base + 5);
    order.push_back(base + 7);
    order.push_back(base + 6);
    expect_order(slice, base, order, $sformatf("C on the row of A, offered %0d cycles from the credit that issues A, must come before B", offset));
    position = request_position(base + 7);
    if (position >= 0 && !u_scoreboard.request_hit[position])
      fail($sformatf("C on the row of A, offered %0d cycles from the credit that issues A, was requested with row_hit 0", offset));
  endtask

  // X waits on row 63 while the entry of W, also on row 63, is refilled by Y on row 5
  // with AGE_CAP WINDOW_DEPTH + 1 and one request credit at a time: W issues as the oldest hit, Z makes V urgent but not X,
  // V issues and opens row 5, then Y issues as a hit and X is left on a closed row
  task automatic refilled_entry_round(int slice);
    int base;
    int order[$];
    int position;
    write_register_checked(AGE_CAP, 32'(WINDOW_DEPTH + 1));
    base = u_scoreboard.burst_count();
    u_memory.hold_ready_low = 1;
    for (int i = 0; i < 5; i++) u_motion.push(window_item(slice, 63, i));
    wait_accepted(1000);
    wait_core_cycles(40);

    // V, W, X and the misses fill the window
    u_motion.push(window_item(slice, 5, 0));
    u_motion.push(window_item(slice, 63, 1));
    u_motion.push(window_item(slice, 63, 2));
    for (int i = 0; i < WINDOW_DEPTH - 3; i++) u_motion.push(window_item(slice, 10 + i, 3 + i));
    wait_accepted(1000);
    wait_core_cycles(40);

    pass_one_request();
    u_motion.push(window_item(slice, 5, 7));
    u_motion.push(window_item(slice, 40, 8));
    wait_accepted(1000);
    wait_core_cycles(40);
    pass_one_request();
    pass_one_request();
    u_memory.hold_ready_low = 0;
    drain(8000);
    write_register_checked(AGE_CAP, 32'd64);

    // prefix, W, V, Y, X, the misses, Z
    for (int i = 0; i < 5; i++) order.push_back(base + i);
    order.push_back(base + 6);
    order.push_back(base + 5);
    order.push_back(base + 5 + WINDOW_DEPTH);
    order.push_back(base + 7);
    for (int i = 0; i < WINDOW_DEPTH - 3; i++) order.push_back(base + 8 + i);
    order.push_back(base + 6 + WINDOW_DEPTH);
    expect_order(slice, base, order, "X behind a refilled entry");
    position = request_position(base + 7);
    if (position >= 0 && u_scoreboard.request_hit[position])
      fail($sformatf("X on row 63 of slice %0d was requested as a row hit after Y on row 5 issued from the entry that W left",
                     slice));
  endtask

  // more bursts held in one slice's reorder buffer than its shallow bank has slots
  // the slot pointer is first brought to 0, so that every deep slot is written while the shallow slot 128 below it
  // still waits for its grant
  task automatic deep_rob_round(int slice, int bursts);
    int pad;
    int base;
    pad = (SLOTS - u_scoreboard.slice_bursts[slice].size() % SLOTS) % SLOTS;
    for (int i = 0; i < pad; i++) u_motion.push(window_item(slice, i % 64, i / 64));
    drain(8000);

    // output credits held until every burst has returned
    u_interpolator.withhold = 1;
    base = u_scoreboard.burst_count();
    for (int i = 0; i < bursts; i++) u_motion.push(window_item(slice, i % 64, 4 + i / 64));
    wait_accepted(4000);
    for (int i = 0; i < bursts; i++) wait_returned(base + i, 8000);
    if (u_scoreboard.outstanding() <= SLOTS / 2)
      fail($sformatf("bench: slice %0d held only %0d returned bursts, not more than %0d", slice,
                     u_scoreboard.outstanding(), SLOTS / 2));
    u_interpolator.withhold = 0;
    drain(8000);
  endtask

  // open-row preference
  task automatic test_rowhit();
    int columns[$];
    int rows[$];
    int order[$];
    int base;
    config_t settings;
    settings = standard_config();
    set_workload_partners();
    start(settings);

    // twelve fillers on bank 0 row 7, then E1 on row 5, E2 on row 7, and two items on one tile of row 9
    for (int i = 0; i < 12; i++) begin
      columns.push_back(192 + 4 * i);
      rows.push_back(32 + 2 * i);
    end
    columns.push_back(64);
    rows.push_back(32);
    columns.push_back(200);
    rows.push_back(40);
    columns.push_back(64);
    rows.push_back(64);
    columns.push_back(64);
    rows.push_back(64);
    base = u_scoreboard.burst_count();
    stalled_round(columns, rows);

    for (int i = 0; i < 12; i++) order.push_back(base + 2 * i);
    order.push_back(base + 26);
    order.push_back(base + 24);
    order.push_back(base + 28);
    order.push_back(base + 30);
    expect_order(0, base, order, "E2 on the open row before the older E1");

    // deep windows, the last bursts next to the newest sequence number, mirrored in the second pass
    for (int pad = 0; pad < 2; pad++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        deep_window_round(slice, WINDOW_DEPTH - 6, -1, pad == 1);
        deep_window_round(slice, WINDOW_DEPTH - 1, -1, pad == 1);
        deep_window_round(slice, WINDOW_DEPTH, -1, pad == 1);
      end
      // a pass holds a multiple of eight bursts, so these four shift the second pass by four
      for (int i = 0; i < 4; i++) u_motion.push(window_item(1, 50, i));
      drain(2000);
    end

    // younger burst in a freed low entry
    for (int slice = 0; slice < SLICES; slice++) begin
      deep_window_round(slice, 21, 10);
      deep_window_round(slice, 21, 15, 0, 2);
      deep_window_round(slice, WINDOW_DEPTH, 20);
      deep_window_round(slice, WINDOW_DEPTH, 0);
    end

    // allocation in the cycle of an issue to its row, and in the cycle after
    for (int offset = -14; offset <= 2; offset++) issue_meets_alloc_round((offset + 16) % SLICES, offset);

    // the oldest burst in each window entry, here since the slice's own bench runs no agecap
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) oldest_entry_round(0, 1, entry);

    // same-row bits of a refilled entry
    for (int slice = 0; slice < SLICES; slice++) refilled_entry_round(slice);

    // free-running random traffic with row locality
    set_busy_partners();
    push_random(settings, 1500, 3, 16, 2);
    drain(30000);
  endtask

  // age cap
  task automatic agecap_round(int hits_after, bit urgent_expected);
    int columns[$];
    int rows[$];
    int order[$];
    int base;
    base = u_scoreboard.burst_count();
    for (int i = 0; i < 12; i++) begin
      columns.push_back(192 + 4 * i);
      rows.push_back(32 + 2 * i);
    end
    columns.push_back(64);
    rows.push_back(32);
    for (int i = 0; i < hits_after; i++) begin
      columns.push_back(196 + 4 * i);
      rows.push_back(50 + 2 * i);
    end
    stalled_round(columns, rows);

    for (int i = 0; i < 12; i++) order.push_back(base + 2 * i);
    if (urgent_expected) order.push_back(base + 24);
    for (int i = 0; i < hits_after; i++) order.push_back(base + 26 + 2 * i);
    if (!urgent_expected) order.push_back(base + 24);
    expect_order(0, base, order, $sformatf("AGE_CAP %0d with %0d younger hits", u_scoreboard.registers.age_cap, hits_after));
  endtask

  // arbiter rule
  localparam int REQUEST_CREDITS = 4;
  localparam int OVERDUE_PASSES = 7;
  localparam int MOST_PASSES = 10;
  // the top's delays from a grant to req_credit and from req_valid to its queue are not given, so a freed queue
  // entry is taken as refilled only six grants later, and the first two grants after a stall are not judged
  localparam int REFILL_GRANTS = 6;
  localparam int EARLY_GRANTS = 2;

  // arbiter order over the requests from start on, all of them dispatched before the memory ran
  // each queue passes its slice's requests in issue order, so the port order gives every queue head and window
  task automatic check_arbiter_order(int start, string what, output int judged);
    int slices[$];
    int bursts[SLICES][$];
    int taken[SLICES];
    int last[SLICES];
    bit next_queued[SLICES];
    int base;
    int longest;
    int by_window;
    int by_overdue;
    judged = 0;
    longest = 0;
    by_window = 0;
    by_overdue = 0;
    base = u_scoreboard.burst_count();
    for (int k = start; k < u_scoreboard.request_order.size(); k++) begin
      int index;
      index = u_scoreboard.request_order[k];
      slices.push_back(int'(u_scoreboard.expected[index].bank[2:1]));
      bursts[slices[$]].push_back(index);
      if (index < base) base = index;
    end
    foreach (bursts[s]) begin
      if (bursts[s].size() > WINDOW_DEPTH + REQUEST_CREDITS + 1) begin
        fail($sformatf("bench: %s: slice %0d has %0d requests, more than its window and queue hold", what, s,
                       bursts[s].size()));
        return;
      end
      taken[s] = 0;
      last[s] = -1;
      next_queued[s] = 0;
    end

    foreach (slices[k]) begin
      int winner;
      int queued_low[SLICES];
      int queued_high[SLICES];
      int passed_low[SLICES];
      int passed_high[SLICES];
      bit rivals;
      bit overdue_rival;
      bit older_rival;
      bit older_overdue_rival;
      bit older_head;
      winner = slices[k];

      // queue depth and passes of each head
      foreach (bursts[s]) begin
        int remaining;
        int recent;
        remaining = bursts[s].size() - taken[s];
        recent = 0;
        for (int j = k - REFILL_GRANTS; j < k; j++)
          if (j >= 0 && slices[j] == s) recent++;
        queued_low[s] = remaining < REQUEST_CREDITS - recent ? remaining : REQUEST_CREDITS - recent;
        if (queued_low[s] < 0) queued_low[s] = 0;
        queued_high[s] = remaining < REQUEST_CREDITS ? remaining : REQUEST_CREDITS;
        if (last[s] < 0) begin
          passed_low[s] = k > EARLY_GRANTS ? k - EARLY_GRANTS : 0;
          passed_high[s] = k;
        end else begin
          passed_high[s] = k - last[s] - 1;
          passed_low[s] = next_queued[s] ? passed_high[s] : passed_high[s] - REFILL_GRANTS;
          if (passed_low[s] < 0) passed_low[s] = 0;
        end
      end
      if (queued_low[winner] < 1) queued_low[winner] = 1;

      // bound on passes
      if (passed_low[winner] > longest) longest = passed_low[winner];
      if (passed_low[winner] > MOST_PASSES)
        fail($sformatf("%s: burst %0d of slice %0d was granted after %0d grants to other slices, more than %0d", what,
                       bursts[winner][taken[winner]] - base, winner, passed_low[winner], MOST_PASSES));

      // overdue heads first, then the oldest work
      rivals = 0;
      overdue_rival = 0;
      older_rival = 0;
      older_overdue_rival = 0;
      older_head = 0;
      if (k >= EARLY_GRANTS) begin
        foreach (bursts[s]) begin
          bit older;
          if (s == winner || queued_low[s] < 1) continue;
          rivals = 1;
          // block-order indices order bursts as newest minus own does
          older = oldest_work(bursts[s], taken[s], queued_high[s]) <
                  oldest_work(bursts[winner], taken[winner], queued_low[winner]);
          if (older) older_rival = 1;
          if (passed_low[s] >= OVERDUE_PASSES) overdue_rival = 1;
          if (older && passed_low[s] >= OVERDUE_PASSES) older_overdue_rival = 1;
          if (bursts[s][taken[s]] < bursts[winner][taken[winner]]) older_head = 1;
        end
      end
      if (rivals) begin
        judged++;
        if (!(passed_high[winner] >= OVERDUE_PASSES && !older_overdue_rival) &&
            !(passed_low[winner] < OVERDUE_PASSES && !overdue_rival && !older_rival)) begin
          fail($sformatf("%s: grant %0d went to slice %0d; heads, oldest work and passes:%s", what, k, winner,
                         queue_text(bursts, taken, queued_low, queued_high, passed_low, passed_high, base)));
          return;
        end
        if (older_head && !older_rival) by_window++;
        if (older_rival) by_overdue++;
      end

      next_queued[winner] = queued_low[winner] >= 2;
      last[winner] = k;
      taken[winner]++;
    end
    if (judged > 0)
      $display("%s: arbiter order held on %0d grants, %0d to a younger head with older work, %0d to an overdue head, a head passed over %0d times at most",
               what, judged, by_window, by_overdue, longest);
  endtask

  // older of a slice's queue head and its window's oldest burst, with queued requests in its queue
  function automatic int oldest_work(int bursts[$], int head, int queued);
    int oldest;
    oldest = bursts[head];
    for (int j = head + queued; j < bursts.size(); j++)
      if (bursts[j] < oldest) oldest = bursts[j];
    return oldest;
  endfunction

  function automatic string queue_text(int bursts[SLICES][$], int taken[SLICES], int queued_low[SLICES],
                                       int queued_high[SLICES], int passed_low[SLICES], int passed_high[SLICES],
                                       int base);
    string text;
    text = "";
    foreach (bursts[s]) begin
      if (taken[s] >= bursts[s].size()) continue;
      text = {text, $sformatf(" slice %0d head %0d work %0d to %0d passed %0d to %0d;", s, bursts[s][taken[s]] - base,
                              oldest_work(bursts[s], taken[s], queued_low[s] < 1 ? 1 : queued_low[s]) - base,
                              oldest_work(bursts[s], taken[s], queued_high[s]) - base, passed_low[s], passed_high[s])};
    end
    return text;
  endfunction

  // every slice's queue full when the memory runs
  task automatic oldest_work_round(string what);
    int start;
    int judged;
    u_memory.hold_ready_low = 1;
    start = u_scoreboard.request_order.size();
    for (int i = 0; i < 40; i++) u_motion.push(tile_item(4 * $urandom_range(50) + 2 * (i % 2), 2 * $urandom_range(100)));
    wait_core_cycles(400);
    u_memory.hold_ready_low = 0;
    drain(20000);

    // tile items alternate between slices 0 and 2 and slices 1 and 3, so every window holds about 16 entries
    check_arbiter_order(start, $sformatf("%s round", what), judged);
    if (judged < 40) fail($sformatf("%s round: arbiter order judged on only %0d grants", what, judged));
  endtask

  // O waits in the window on a closed row while the younger hits H1 to H4 fill the queue, and the rival's
  // only burst Y lies between O and H1 in block order
  // with the newest number on H4, O is 5 old, Y 4 and H1 3, so O in the window puts H1 ahead of Y
  task automatic window_work_round(int slice, int rival);
    int base;
    int start;
    int judged;
    int order[$];
    base = u_scoreboard.burst_count();
    start = u_scoreboard.request_order.size();
    u_memory.hold_ready_low = 1;
    for (int i = 0; i < 5; i++) u_motion.push(window_item(slice, 63, i));
    wait_accepted(1000);
    wait_core_cycles(40);

    u_motion.push(window_item(slice, 40, 5));
    u_motion.push(window_item(rival, 41, 6));
    for (int i = 0; i < 4; i++) u_motion.push(window_item(slice, 63, 7 + i));
    wait_accepted(1000);
    wait_core_cycles(40);

    // four requests through move the prefix out of the queue and the hits into it
    for (int i = 0; i < 4; i++) pass_one_request();
    u_memory.hold_ready_low = 0;
    drain(4000);

    for (int i = 0; i < 5; i++) order.push_back(base + i);
    for (int i = 0; i < 4; i++) order.push_back(base + 7 + i);
    order.push_back(base + 5);
    expect_order(slice, base, order, $sformatf("slice %0d with O in its window behind the hits", slice));
    if (request_position(base + 7) != request_position(base + 4) + 1) begin
      int granted[$];
      for (int k = start; k < u_scoreboard.request_order.size(); k++) granted.push_back(u_scoreboard.request_order[k] - base);
      fail($sformatf("slice %0d holds O (5 old) in its window, so its head H1 (3 old) goes before slice %0d's Y (4 old); port order%s",
                     slice, rival, list_text(granted)));
    end
    check_arbiter_order(start, $sformatf("slice %0d window against slice %0d", slice, rival), judged);
  endtask

  // the rival's Y, then O in the window behind the hits H1 to H4, so Y is 5 old, O 4 and H1 3
  // O's sequence number has bit 2 set, and a window that read it 4 older would put H1 ahead of Y
  task automatic window_younger_round(int slice, int rival);
    int base;
    int start;
    int judged;
    int order[$];

    // padding bursts to place O's sequence number
    base = u_scoreboard.burst_count();
    for (int i = 0; ((base + 6 + i) & 4) == 0; i++) u_motion.push(window_item(slice, 62, i));
    drain(4000);

    base = u_scoreboard.burst_count();
    start = u_scoreboard.request_order.size();
    u_memory.hold_ready_low = 1;
    for (int i = 0; i < 5; i++) u_motion.push(window_item(slice, 63, i));
    wait_accepted(1000);
    wait_core_cycles(40);

    u_motion.push(window_item(rival, 41, 6));
    u_motion.push(window_item(slice, 40, 5));
    for (int i = 0; i < 4; i++) u_motion.push(window_item(slice, 63, 7 + i));
    wait_accepted(1000);
    wait_core_cycles(40);

    for (int i = 0; i < 4; i++) pass_one_request();
    u_memory.hold_ready_low = 0;
    drain(4000);

    for (int i = 0; i < 5; i++) order.push_back(base + i);
    for (int i = 0; i < 4; i++) order.push_back(base + 7 + i);
    order.push_back(base + 6);
    expect_order(slice, base, order, $sformatf("slice %0d with O at sequence %0d in its window behind the hits", slice,
                                               (base + 6) % 1024));
    if (request_position(base + 5) != request_position(base + 4) + 1) begin
      int granted[$];
      for (int k = start; k < u_scoreboard.request_order.size(); k++) granted.push_back(u_scoreboard.request_order[k] - base);
      fail($sformatf("slice %0d holds O (4 old, sequence %0d) in its window, so slice %0d's Y (5 old) goes before its head H1 (3 old); port order%s",
                     slice, (base + 6) % 1024, rival, list_text(granted)));
    end
    check_arbiter_order(start, $sformatf("slice %0d younger window against slice %0d", slice, rival), judged);
  endtask

  // the same order with O in a chosen window entry: the rival's prefix holds its credits, the slice's first four
  // bursts leave on its request credits and the next ones take entries 0 to entry - 1, so O lands in that entry
  // the rival's hits Z keep its Y in its window, and the slice's hits H1 to H4 keep O there until H1 is its head
  // O is 24 old and Y 25, so the rival's Z go ahead of the slice's head H1 until H1 is overdue
  task automatic oldest_entry_round(int slice, int rival, int entry);
    int base;
    int start;
    int fill;
    int older;
    int order[$];
    fill = entry + REQUEST_CREDITS;
    older = fill + 6;

    // padding bursts to place O's sequence number
    base = u_scoreboard.burst_count();
    for (int i = 0; ((base + older + i) & 4) == 0; i++) u_motion.push(window_item(slice, 62, i));
    drain(4000);

    base = u_scoreboard.burst_count();
    start = u_scoreboard.request_order.size();
    u_memory.hold_ready_low = 1;
    for (int i = 0; i < 5; i++) u_motion.push(window_item(rival, 63, i));
    wait_accepted(1000);
    wait_core_cycles(40);
    for (int i = 0; i < REQUEST_CREDITS; i++) u_motion.push(window_item(slice, 63, i));
    wait_accepted(1000);
    wait_core_cycles(40);
    for (int i = REQUEST_CREDITS; i < fill; i++) u_motion.push(window_item(slice, 63, i % 12));
    wait_accepted(1000);
    wait_core_cycles(40);

    u_motion.push(window_item(rival, 41, 6));
    u_motion.push(window_item(slice, 40, 5));
    for (int i = 0; i < 20; i++) u_motion.push(window_item(rival, 63, i % 12));
    wait_accepted(1000);
    wait_core_cycles(40);

    // no wait for the hits, which stay in dispatch while the window is full
    for (int i = 0; i < 4; i++) u_motion.push(window_item(slice, 63, 7 + i));
    wait_core_cycles(40);
    u_memory.hold_ready_low = 0;
    drain(8000);

    for (int i = 5; i < 5 + fill; i++) order.push_back(base + i);
    for (int i = 0; i < 4; i++) order.push_back(base + older + 21 + i);
    order.push_back(base + older);
    expect_order(slice, base, order, $sformatf("slice %0d with O in entry %0d at sequence %0d", slice, entry,
                                               (base + older) % 1024));
    if (request_position(base + older + 21) < 1 ||
        u_scoreboard.expected[u_scoreboard.request_order[request_position(base + older + 21) - 1]].bank[2:1] != 2'(rival)) begin
      int granted[$];
      for (int k = start; k < u_scoreboard.request_order.size(); k++) granted.push_back(u_scoreboard.request_order[k] - base);
      fail($sformatf("slice %0d holds O (24 old, sequence %0d) in entry %0d and slice %0d Y (25 old), so a grant to slice %0d goes before H1; port order%s",
                     slice, (base + older) % 1024, entry, rival, rival, list_text(granted)));
    end
  endtask

  // P and Q on the open row while the slice has no request credit
  // the port takes one request offset cycles before P and Q are offered (after, when negative),
  // and the sweep returns that credit to the slice in the cycle Q enters the window
  task automatic older_first_round(int slice, int age_cap, int offset);
    int base;
    int order[$];
    write_register_checked(AGE_CAP, age_cap);
    base = u_scoreboard.burst_count();
    u_memory.hold_ready_low = 1;
    for (int i = 0; i < 5; i++) u_motion.push(window_item(slice, 63, i));
    wait_accepted(1000);
    wait_core_cycles(40);

    fork
      begin
        if (offset < 0) wait_core_cycles(-offset);
        u_memory.pass_requests = 1;
      end
      begin
        if (offset > 0) wait_core_cycles(offset);
        u_motion.push(window_item(slice, 63, 5));
        u_motion.push(window_item(slice, 63, 6));
      end
    join
    wait_core_cycles(40);
    u_memory.hold_ready_low = 0;
    drain(4000);

    for (int i = 0; i < 7; i++) order.push_back(base + i);
    expect_order(slice, base, order, $sformatf("AGE_CAP %0d, two bursts on the open row and a credit %0d cycles from their offer: the older must issue first",
                                               age_cap, offset));
  endtask

  task automatic test_agecap();
    config_t settings;
    settings = standard_config();
    settings.age_cap = 10'd8;
    set_workload_partners();
    start(settings);

    // E1 is passed over by three hits, and is urgent after four (nine bursts younger)
    agecap_round(3, 0);
    agecap_round(4, 1);

    // small cap under random traffic
    set_busy_partners();
    write_register_checked(AGE_CAP, 32'd3);
    push_random(settings, 1200, 3, 16, 2);
    drain(30000);

    // AGE_CAP 0 issues in dispatch order
    write_register_checked(AGE_CAP, 32'd0);
    agecap_round(3, 1);

    // arbiter order with every window deep, urgent and not
    set_workload_partners();
    oldest_work_round("urgent");
    write_register_checked(AGE_CAP, 32'd1023);
    oldest_work_round("non-urgent");

    // a young head before an older rival, by the age of its window
    for (int slice = 0; slice < SLICES; slice++) window_work_round(slice, (slice + 1) % SLICES);

    // an older rival before a head whose window is younger
    for (int slice = 0; slice < SLICES; slice++) window_younger_round(slice, (slice + 1) % SLICES);
    oldest_entry_round(0, 1, WINDOW_DEPTH - 1);

    set_busy_partners();
    write_register_checked(AGE_CAP, 32'd0);
    push_random(settings, 1200, 3, 16, 2);
    drain(30000);

    // no urgency in an entry's first cycle, at AGE_CAP 1 and at AGE_CAP 2, where the older never turns urgent
    set_workload_partners();
    for (int offset = -14; offset <= 2; offset++) begin
      older_first_round((offset + 16) % SLICES, 1, offset);
      older_first_round((offset + 17) % SLICES, 2, offset);
    end
  endtask

  // an access that completes within three apb periods of the fall may end either way, later ones before the rise end in error
  task automatic apb_during_core_reset(real fall_time, real length);
    logic [31:0] data;
    bit error;
    real done;
    u_apb.write(BASE + 12'h014, 32'hDEAD_BEEF, error);
    done = $realtime - 1.0;
    if (!error && done > fall_time + 3.0 * apb_period_ns && done <= fall_time + length)
      fail("a BASE write completing during the core reset ended without apb_pslverr");

    if (length > 200.0) begin
      u_apb.read(PIC_SIZE, data, error);
      if (!error || data != read_register(u_scoreboard.registers, PIC_SIZE))
        fail($sformatf("PIC_SIZE read during the core reset: 0x%08h, apb_pslverr %0d", data, error));
      u_apb.read(STATUS, data, error);
      if (!error || !data[0]) fail($sformatf("STATUS read during the core reset: 0x%08h, apb_pslverr %0d", data, error));
      u_apb.write(BASE + 12'h018, 32'hBEEF_DEAD, error);
      if (!error) fail("a BASE write during the core reset ended without apb_pslverr");
    end
  endtask

  // core reset after the port has taken a request and before its first beat, then the same slot again
  // the burst must be the slice's first since a reset, so that the next one after this reset reuses its slot
  task automatic reset_before_beat_round(config_t settings, int slice);
    int errors;
    int index;
    int tag;
    errors = error_total();
    index = u_scoreboard.burst_count();
    tag = next_tag(slice, 0);
    if (tag % SLOTS != 0) fail($sformatf("bench: the burst before the core reset has slot %0d, not 0", tag % SLOTS));
    u_memory.held_tag = tag;
    u_motion.push(window_item(slice, 3, 5));
    wait_requested(index, 2000);
    wait_core_cycles(4);
    if (u_scoreboard.return_beats[index] != 0) fail("bench: a beat returned before the core reset");
    #(2.0);

    core_reset_pulse(80.0);
    u_memory.held_tag = -1;
    wait_core_ready();
    u_motion.push(window_item(slice, 9, 12));
    push_random(settings, 200, 3, 16, 16);
    drain(8000);
    if (error_total() != errors)
      fail($sformatf("core reset between a request and its first beat: traffic to slot 0 of slice %0d afterwards was not clean",
                     slice));
  endtask

  // core reset after beat 1 of a burst has reached the block, before beat 2
  task automatic reset_after_beat_round(int slice);
    int errors;
    int tag;
    int beats;
    int waited;
    errors = error_total();
    tag = next_tag(slice, 0);
    u_motion.push(window_item(slice, 4, 6));
    beats = 0;
    waited = 0;
    while (beats < 2 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
      if (mret_valid && int'(mret_tag) == tag) beats++;
    end
    if (beats < 2) fail($sformatf("bench: %0d beats of tag %0d returned in %0d cycles", beats, tag, waited));
    #(2.0);

    core_reset_pulse(80.0);
    wait_core_ready();
    u_motion.push(window_item(slice, 10, 3));
    u_motion.push(window_item(slice, 11, 4));
    drain(4000);
    if (error_total() != errors)
      fail($sformatf("core reset after beat 1 of a burst: the next bursts of slice %0d did not land as beats 0 to 3", slice));
  endtask

  // core reset alone in mid-traffic
  task automatic test_core_reset();
    config_t settings;
    settings = shuffled_config(1280, 720, 40);
    set_busy_partners();
    start(settings);

    reset_before_beat_round(settings, 1);
    reset_after_beat_round(2);
    reset_after_beat_round(0);

    for (int round = 0; round < 3; round++) begin
      logic [31:0] data;
      bit error;
      real length;
      real fall_time;
      length = round == 2 ? 600.0 : 80.0;

      push_random(settings, 2000, 4, 32, 16);
      wait_core_cycles(300 + $urandom_range(1200));
      #(0.001 * $urandom_range(8000));

      // apb accesses during the reset, and traffic and apb in the first cycle after it
      fall_time = $realtime;
      fork
        core_reset_pulse(length);
        apb_during_core_reset(fall_time, length);
      join
      fork
        u_motion.push(random_item(settings, 3, 16, 16));
        begin
          u_apb.read(PIC_SIZE, data, error);
          if (!error && data != read_register(settings, PIC_SIZE))
            fail($sformatf("PIC_SIZE read 0x%08h in the first cycle after the core reset", data));
        end
      join

      wait_core_ready();
      settings = u_scoreboard.registers;
      read_back(settings);
      drain(20000);
      if (u_scoreboard.items_accepted == 0) fail("the item offered in the first cycle after the core reset was not accepted");
      push_random(settings, 800, 4, 32, 16);
      drain(20000);
      snapshot_exact();
    end
  endtask

  // apb reset in each cycle of a transfer
  task automatic apb_reset_round(config_t old_config, config_t new_config, int offset, bit with_core);
    bit error;
    logic [31:0] data;

    push_random(old_config, 300, 3, 16, 4);
    wait_core_cycles(50 + $urandom_range(200));
    fork
      begin
        u_apb.write(BASE + 12'h00C, 32'h1234_5678, error);
      end
      begin
        @(posedge apb_pclk);
        repeat (offset) @(posedge apb_pclk);
        #(2.0 + 0.001 * $urandom_range(15000));
        if (with_core) begin
          fork
            apb_reset_pulse(80.0);
            core_reset_pulse(80.0);
          join
        end else begin
          apb_reset_pulse(80.0);
        end
      end
    join

    // an access in the first cycle after the release
    u_apb.read(AGE_CAP, data, error);
    if (!with_core && error) fail("AGE_CAP read in the first cycle after the APB reset ended with apb_pslverr");
    if (!error && data[9:0] != AGE_CAP_RESET[9:0])
      fail($sformatf("AGE_CAP read 0x%08h in the first cycle after the APB reset", data));

    wait_core_ready();
    read_back(reset_config());
    read_register_checked(STATUS, 32'h0);
    for (logic [11:0] address = STAT_BURSTS; address <= STAT_ITEM; address += 4) read_register_checked(address, 32'h0);
    expect_refused(300);
    program_config(new_config);
    push_random(new_config, 200, 3, 16, 4);
    drain(20000);
  endtask

  task automatic measure_transfer(output int cycles);
    write_register_checked(AGE_CAP, 32'd64);
    cycles = u_apb.last_wait_cycles + 2;
    $display("a core register write takes %0d apb cycles", cycles);
  endtask

  task automatic test_apb_reset();
    config_t first;
    config_t second;
    int transfer;
    first = shuffled_config(1920, 1080, 64);
    second = shuffled_config(1024, 576, 32);
    set_busy_partners();
    start(first);
    measure_transfer(transfer);
    for (int offset = 0; offset <= transfer + 1; offset++) begin
      apb_reset_round(offset % 2 == 0 ? first : second, offset % 2 == 0 ? second : first, offset, 0);
    end
  endtask

  task automatic test_both_resets();
    config_t first;
    config_t second;
    int transfer;
    first = shuffled_config(1920, 1080, 64);
    second = shuffled_config(1280, 720, 24);
    set_busy_partners();
    start(first);
    measure_transfer(transfer);

    // random start in traffic
    for (int round = 0; round < 2; round++) begin
      push_random(first, 1500, 4, 32, 4);
      wait_core_cycles(200 + $urandom_range(1500));
      #(0.001 * $urandom_range(20000));
      fork
        apb_reset_pulse(80.0);
        core_reset_pulse(80.0);
      join
      u_motion.push(random_item(first, 3, 16, 4));
      wait_core_ready();
      read_back(reset_config());
      expect_refused(300);
      program_config(first);
      push_random(first, 400, 3, 16, 4);
      drain(20000);
    end

    for (int offset = 0; offset <= transfer + 1; offset++) begin
      apb_reset_round(offset % 2 == 0 ? first : second, offset % 2 == 0 ? second : first, offset, 1);
    end
  endtask

  // partner releases after the block
  task automatic test_release_skew();
    config_t settings;
    settings = standard_config();
    set_workload_partners();
    start(settings);
    // every skew of each partner, with 4 output credits so that a lost one stops the block
    for (int round = 0; round < 8; round++) begin
      u_memory.skew = round % 4;
      u_interpolator.skew = round < 4 ? round % 4 : 3 - round % 4;
      u_interpolator.initial_credits = round % 2 == 0 ? 4 : 16;
      push_random(settings, 300, 3, 16, 4);
      wait_core_cycles($urandom_range(200));
      #(0.001 * $urandom_range(8000));
      core_reset_pulse(80.0);
      wait_core_ready();
      push_random(settings, 200, 3, 16, 4);
      drain(8000);
    end
    u_memory.skew = 0;
    u_interpolator.skew = 0;

    // the most output credits that the interpolator may grant, spent with none returned
    u_interpolator.initial_credits = 32;
    #(2.0);
    core_reset_pulse(80.0);
    wait_core_ready();
    u_interpolator.withhold = 1;
    push_random(settings, 100, 3, 16, 4);
    wait_core_cycles(2000);
    if (u_scoreboard.bursts_retired != 8)
      fail($sformatf("32 output credits and none returned let %0d bursts out, not 8", u_scoreboard.bursts_retired));
    u_interpolator.withhold = 0;
    drain(8000);
    u_interpolator.initial_credits = 16;

    scan_mode_releases(settings);
  endtask

  // resets low for 80 ns from 2 ns after a clock edge, with scan_mode set halfway
  task automatic reset_pulse_in_mode(bit core, bit apb, bit mode);
    if (core) @(posedge core_clk);
    else @(posedge apb_pclk);
    #(2.0);
    if (core) core_rst_n = 0;
    if (apb) apb_presetn = 0;
    #(40.0);
    scan_mode = mode;
    #(40.0);
    if (core) core_rst_n = 1;
    if (apb) apb_presetn = 1;
  endtask

  // core edges from the first that sees core_rst_n high to the first mret_credit
  task automatic core_release_to_credit(bit mode, output int cycles);
    reset_pulse_in_mode(1, 0, mode);
    @(posedge core_clk);
    cycles = 0;
    while (!mret_credit && cycles < 100) begin
      @(posedge core_clk);
      cycles++;
    end
  endtask

  // wait states of an AGE_CAP read offered in the first apb cycle after the release
  task automatic apb_release_to_response(bit mode, output int cycles);
    logic [31:0] data;
    bit error;
    reset_pulse_in_mode(0, 1, mode);
    u_apb.read(AGE_CAP, data, error);
    if (error || data != AGE_CAP_RESET)
      fail($sformatf("AGE_CAP read 0x%08h, apb_pslverr %0d, in the first cycle after the APB reset with scan_mode %0d", data,
                     error, mode));
    cycles = u_apb.last_wait_cycles;
  endtask

  // scan_mode bypasses both reset synchronizers, so each domain leaves reset two of its edges sooner
  task automatic scan_mode_releases(config_t settings);
    int credit_functional;
    int credit_bypassed;
    int response_functional;
    int response_bypassed;

    // functional releases
    push_random(settings, 200, 3, 16, 4);
    wait_core_cycles(100);
    core_release_to_credit(0, credit_functional);
    wait_core_ready();
    push_random(settings, 200, 3, 16, 4);
    drain(8000);
    apb_release_to_response(0, response_functional);
    wait_core_ready();
    program_config(settings);
    push_random(settings, 200, 3, 16, 4);
    drain(8000);

    // bypassed releases, each domain alone in mid-traffic, then both
    push_random(settings, 200, 3, 16, 4);
    wait_core_cycles(100);
    core_release_to_credit(1, credit_bypassed);
    wait_core_ready();
    push_random(settings, 200, 3, 16, 4);
    drain(8000);
    push_random(settings, 200, 3, 16, 4);
    wait_core_cycles(100);
    apb_release_to_response(1, response_bypassed);
    wait_core_ready();
    read_back(reset_config());
    program_config(settings);
    push_random(settings, 200, 3, 16, 4);
    drain(8000);
    push_random(settings, 200, 3, 16, 4);
    wait_core_cycles(100);
    reset_pulse_in_mode(1, 1, 1);
    wait_core_ready();
    read_back(reset_config());
    program_config(settings);
    push_random(settings, 200, 3, 16, 4);
    drain(8000);

    $display("first mret_credit %0d core cycles after the release with scan_mode 0, %0d with scan_mode 1", credit_functional,
             credit_bypassed);
    $display("AGE_CAP read after the APB release: %0d wait states with scan_mode 0, %0d with scan_mode 1",
             response_functional, response_bypassed);
    if (credit_functional - credit_bypassed != 2)
      fail($sformatf("scan_mode 1 moved the first mret_credit after a core release by %0d cycles, not 2",
                     credit_functional - credit_bypassed));
    if (response_functional - response_bypassed != 2)
      fail($sformatf("scan_mode 1 moved the response to an access after an APB release by %0d cycles, not 2",
                     response_functional - response_bypassed));

    // back to functional use inside a reset of both domains
    reset_pulse_in_mode(1, 1, 0);
    wait_core_ready();
    program_config(settings);
    push_random(settings, 200, 3, 16, 4);
    drain(8000);
  endtask

  // register file
  task automatic test_config();
    logic [11:0] unmapped[$];
    logic [11:0] read_only[$];
    logic [31:0] refused_sizes[$];
    logic [31:0] data;
    bit error;
    config_t settings;
    config_t pattern;
    int issued_before;
    int retired_before;
    int issued_after;
    int retired_after;

    set_busy_partners();
    core_rst_n = 0;
    apb_presetn = 0;
    #(150.0);
    apb_presetn = 1;
    core_rst_n = 1;

    // an item offered before any configuration
    u_motion.push(random_item(standard_config(), 2, 8, 4));
    wait_core_ready();
    read_back(reset_config());
    read_register_checked(STATUS, 32'h0);
    for (logic [11:0] address = STAT_BURSTS; address <= STAT_ITEM; address += 4) read_register_checked(address, 32'h0);
    if (u_motion.pending() != 1 || u_scoreboard.items_accepted != 0) fail("an item was accepted before CFG_VALID");

    // read-back of every writable field
    refused_sizes = '{32'hFFFF_FFFF, 32'h0438_0781, 32'h0439_0780, 32'h0438_0000, 32'h0000_0780, 32'h0};
    pattern = reset_config();
    pattern.width = 12'hFFE;
    pattern.height = 12'hFFE;
    pattern.age_cap = 10'h3FF;
    for (int n = 0; n < 16; n++) begin
      pattern.luma_base[n] = 16'($urandom);
      pattern.chroma_base[n] = 16'($urandom);
    end
    program_config(pattern);
    read_back(pattern);

    // every base bit at both levels
    for (int n = 0; n < 16; n++) begin
      write_register_checked(BASE + 12'(4 * n), 32'hFFFF_FFFF);
      read_register_checked(BASE + 12'(4 * n), 32'hFFFF_FFFF);
      write_register_checked(BASE + 12'(4 * n), 32'h0);
      read_register_checked(BASE + 12'(4 * n), 32'h0);
      write_register_checked(BASE + 12'(4 * n), {pattern.chroma_base[n], pattern.luma_base[n]});
    end
    read_back(pattern);
    write_register_checked(AGE_CAP, 32'hFFFF_FFFF);
    read_register_checked(AGE_CAP, 32'h0000_03FF);
    write_register_checked(PIC_SIZE, 32'hF002_F002);
    read_register_checked(PIC_SIZE, 32'h0002_0002);

    // odd or zero picture sizes are refused
    foreach (refused_sizes[i]) begin
      u_apb.write(PIC_SIZE, refused_sizes[i], error);
      if (!error) fail($sformatf("PIC_SIZE write of 0x%08h completed without apb_pslverr", refused_sizes[i]));
    end
    read_register_checked(PIC_SIZE, 32'h0002_0002);
    pattern.width = 12'h002;
    pattern.height = 12'h002;
    if (u_scoreboard.items_accepted != 0) fail("an item was accepted before CFG_VALID");

    // low address bits are ignored
    write_register_checked(AGE_CAP + 12'h3, 32'h0000_0155);
    read_register_checked(AGE_CAP + 12'h2, 32'h0000_0155);

    // unmapped and read-only addresses
    unmapped = '{12'h028, 12'h02C, 12'h0FC, 12'h140, 12'h200, 12'h800, 12'hFFC};
    read_only = '{STATUS, STAT_BURSTS, STAT_ISSUED, STAT_HITS, STAT_URGENT, STAT_ITEM};
    foreach (unmapped[i]) begin
      u_apb.read(unmapped[i], data, error);
      if (!error) fail($sformatf("read of unmapped 0x%03h completed without apb_pslverr", unmapped[i]));
      u_apb.write(unmapped[i], 32'hFFFF_FFFF, error);
      if (!error) fail($sformatf("write to unmapped 0x%03h completed without apb_pslverr", unmapped[i]));
    end
    foreach (read_only[i]) begin
      u_apb.write(read_only[i], 32'hFFFF_FFFF, error);
      if (!error) fail($sformatf("write to read-only 0x%03h completed without apb_pslverr", read_only[i]));
    end
    u_apb.read(SNAPSHOT, data, error);
    if (!error) fail("read of SNAPSHOT completed without apb_pslverr");
    read_register_checked(STATUS, 32'h0);
    for (logic [11:0] address = STAT_BURSTS; address <= STAT_ITEM; address += 4) read_register_checked(address, 32'h0);
    pattern.age_cap = 10'h155;
    read_back(pattern);

    // configuration, then the waiting item goes
    settings = shuffled_config(1920, 1080, 48);
    program_config(settings);
    read_back(settings);
    wait_accepted(2000);

    // snapshot in traffic lies between the counts before and after the write
    push_random(settings, 1500, 4, 32, 16);
    wait_core_cycles(1500);
    issued_before = u_scoreboard.requests_issued;
    retired_before = u_scoreboard.bursts_retired;
    write_register_checked(SNAPSHOT, 32'h0);
    issued_after = u_scoreboard.requests_issued;
    retired_after = u_scoreboard.bursts_retired;

    // requests still queued between a slice and the port, and bursts between grant and output
    u_apb.read(STAT_ISSUED, data, error);
    if (error || int'(data) < issued_before || int'(data) > issued_after + 4 * SLICES + 4)
      fail($sformatf("STAT_ISSUED %0d outside %0d to %0d", data, issued_before, issued_after + 4 * SLICES + 4));
    u_apb.read(STAT_BURSTS, data, error);
    if (error || int'(data) < retired_before || int'(data) > retired_after + 3)
      fail($sformatf("STAT_BURSTS %0d outside %0d to %0d", data, retired_before, retired_after + 3));
    drain(30000);
    snapshot_exact();

    // CFG_VALID cleared stops the input
    // the waiting item's identifier is the complement of the last one, so STAT_ITEM shows every bit at both levels
    settings.cfg_valid = 0;
    write_register_checked(CTRL, 32'h0);
    next_item_id = int'(~u_scoreboard.last_item_id) - 1;
    expect_refused(300);
    write_register_checked(CTRL, 32'h1);
    wait_accepted(2000);
    drain(10000);
    snapshot_exact();
  endtask

  // a base written while a large unit is walked
  task automatic test_base_write();
    config_t settings;
    config_t later;
    int big_bursts;
    settings = standard_config();
    set_workload_partners();
    start(settings);

    for (int round = 0; round < 2; round++) begin
      logic [95:0] big;
      int first_burst;
      next_item_id++;
      big = motion_item(600 + 40 * round, 300, 128, 128, 37, -21, 2, 1, 1, next_item_id);
      big_bursts = burst_total(big, settings);
      first_burst = u_scoreboard.burst_count();
      u_motion.push(big);
      for (int i = 0; i < 6; i++) begin
        next_item_id++;
        u_motion.push(motion_item(700 + 16 * i, 500, 16, 16, 0, 0, 2, 1, 1, next_item_id));
      end
      wait_core_cycles(2);
      while (u_scoreboard.burst_count() == first_burst) @(posedge core_clk);
      wait_core_cycles(20);

      later = settings;
      later.luma_base[2] = 16'h4000 + 16'(round * 16'h0800);
      later.chroma_base[2] = 16'hC000 + 16'(round * 16'h0800);
      write_register_checked(BASE + 12'h008, {later.chroma_base[2], later.luma_base[2]});
      if (u_scoreboard.request_cycle[first_burst + big_bursts - 1] >= 0)
        fail("the large unit was already requested when the BASE write completed");

      for (int i = 0; i < 6; i++) begin
        next_item_id++;
        u_motion.push(motion_item(900 + 16 * i, 200, 16, 16, 0, 0, 2, 1, 1, next_item_id));
      end
      drain(20000);
      settings = later;
    end

    // a PIC_SIZE write while a large unit is walked
    begin
      logic [95:0] big;
      int first_burst;
      next_item_id++;
      big = motion_item(1800, 1000, 128, 128, 200, 120, 1, 1, 1, next_item_id);
      first_burst = u_scoreboard.burst_count();
      u_motion.push(big);
      while (u_scoreboard.burst_count() == first_burst) @(posedge core_clk);
      wait_core_cycles(20);
      later = settings;
      later.width = 12'd1280;
      later.height = 12'd720;
      write_register_checked(PIC_SIZE, {4'b0, later.height, 4'b0, later.width});
      push_random(later, 300, 3, 16, 4);
      drain(20000);
    end
  endtask

  // picture edges, sizes and outside units
  task automatic corner_items(config_t settings, bit with_large);
    int width;
    int height;
    int id;
    width = int'(settings.width);
    height = int'(settings.height);
    id = next_item_id;

    // four corners, reaching outside
    u_motion.push(motion_item(0, 0, 16, 16, -20 * 16, -20 * 16, 1, 1, 1, ++id));
    u_motion.push(motion_item(width - 8, 0, 8, 8, 30 * 16, -7, 1, 1, 1, ++id));
    u_motion.push(motion_item(0, height - 8, 8, 8, -9, 40 * 16, 1, 1, 1, ++id));
    u_motion.push(motion_item(width - 16, height - 16, 16, 16, 17, 33, 1, 1, 1, ++id));

    // wholly outside each edge
    u_motion.push(motion_item(0, 64, 8, 8, -40 * 16, 0, 2, 1, 1, ++id));
    u_motion.push(motion_item(64, 0, 8, 8, 0, -40 * 16, 2, 1, 1, ++id));
    u_motion.push(motion_item(width - 8, 64, 8, 8, 200 * 16, 0, 2, 1, 1, ++id));
    u_motion.push(motion_item(64, height - 8, 8, 8, 0, 200 * 16, 2, 1, 1, ++id));
    u_motion.push(motion_item(4095, 4095, 8, 8, 0, 0, 2, 1, 1, ++id));
    u_motion.push(motion_item(0, 0, 8, 8, -8192 * 16, -8192 * 16, 2, 1, 1, ++id));

    // smallest and largest units
    u_motion.push(motion_item(101, 57, 1, 1, -1, -1, 3, 1, 1, ++id));
    u_motion.push(motion_item(100, 56, 4, 4, -15, -17, 3, 1, 1, ++id));
    u_motion.push(motion_item(102, 58, 4, 8, -31, 33, 3, 1, 1, ++id));
    u_motion.push(motion_item(103, 59, 8, 4, 31, -33, 3, 1, 1, ++id));
    u_motion.push(motion_item(width - 64, height - 64, 128, 128, 1000, 1000, 15, 1, 1, ++id));
    if (with_large) begin
      u_motion.push(motion_item(0, 0, 128, 128, 0, 0, 4, 1, 1, ++id));
      u_motion.push(motion_item(width - 128, height - 128, 128, 128, 5, 11, 4, 1, 1, ++id));
    end

    // one plane or none
    u_motion.push(motion_item(333, 222, 32, 16, 3, 5, 15, 1, 0, ++id));
    u_motion.push(motion_item(333, 222, 32, 16, 3, 5, 15, 0, 1, ++id));
    u_motion.push(motion_item(333, 222, 32, 16, 3, 5, 15, 0, 0, ++id));
    next_item_id = id;
  endtask

  task automatic test_corners();
    config_t settings;
    set_busy_partners();
    settings = standard_config();
    settings.luma_base[15] = 16'hFFF0;
    settings.chroma_base[15] = 16'hFFFE;
    start(settings);
    corner_items(settings, 1);
    drain(40000);

    settings.width = 12'd200;
    settings.height = 12'd120;
    program_config(settings);
    corner_items(settings, 0);
    drain(40000);

    settings.width = 12'd4094;
    settings.height = 12'd2160;
    program_config(settings);
    corner_items(settings, 1);
    drain(40000);

    settings.width = 12'd520;
    settings.height = 12'd4094;
    program_config(settings);
    corner_items(settings, 0);
    drain(40000);
  endtask

  // two bursts of one slice, the second held in the memory until delay cycles after the first has returned
  task automatic late_second_round(int slice, int delay, ref int offsets[$]);
    int first;
    int second;
    int first_grant;
    int second_grant;
    int last_beat;
    int ready;
    first = u_scoreboard.burst_count();
    second = first + 1;
    u_memory.held_tag = next_tag(slice, 1);
    u_motion.push(window_item(slice, 7, 0));
    u_motion.push(window_item(slice, 7, 1));
    wait_returned(first, 2000);
    wait_core_cycles(delay);
    u_memory.held_tag = -1;
    drain(2000);
    if (u_scoreboard.output_cycle[second] < 0) return;

    // a burst that leaves before its data lets the drain end with the data still held
    first_grant = u_scoreboard.output_cycle[first] - RETIRE_LATENCY;
    second_grant = u_scoreboard.output_cycle[second] - RETIRE_LATENCY;
    last_beat = u_scoreboard.last_return_cycle[second];
    if (last_beat < 0 || u_scoreboard.output_cycle[second] <= last_beat) begin
      fail($sformatf("second burst of slice %0d, its data held back: beat 0 in cycle %0d, before its last beat returned (cycle %0d)",
                     slice, u_scoreboard.output_cycle[second], last_beat));
      return;
    end
    offsets.push_back(last_beat - first_grant);

    // retire timing, with the credit term although credits are to spare
    ready = first_grant + 4;
    if (last_beat + 5 > ready) ready = last_beat + 5;
    if (u_scoreboard.credit_cycles[4 * second + 3] + 2 > ready) ready = u_scoreboard.credit_cycles[4 * second + 3] + 2;
    if (second_grant != ready)
      fail($sformatf("second burst of slice %0d completing %0d cycles after the first grant: beat 0 in cycle %0d, expected %0d",
                     slice, last_beat - first_grant, u_scoreboard.output_cycle[second], ready + RETIRE_LATENCY));
  endtask

  // six bursts of one slice, all complete when the head burst's data is let through last
  task automatic complete_head_round(int slice);
    int first;
    first = u_scoreboard.burst_count();
    u_memory.held_tag = next_tag(slice, 0);
    for (int i = 0; i < 6; i++) u_motion.push(window_item(slice, 8, i));
    for (int i = 1; i < 6; i++) wait_returned(first + i, 2000);
    wait_core_cycles(10);
    u_memory.held_tag = -1;
    drain(2000);

    for (int i = 1; i < 6; i++) begin
      if (u_scoreboard.output_cycle[first + i] < 0) return;
      if (u_scoreboard.last_return_cycle[first + i] + 5 > u_scoreboard.output_cycle[first] - RETIRE_LATENCY)
        fail($sformatf("bench: burst %0d was not complete when the head burst of slice %0d was granted", first + i, slice));
      if (u_scoreboard.output_cycle[first + i] - u_scoreboard.output_cycle[first + i - 1] != 4)
        fail($sformatf("complete bursts at the head of slice %0d with credits to spare: burst %0d left %0d cycles after the one before, not 4",
                       slice, i, u_scoreboard.output_cycle[first + i] - u_scoreboard.output_cycle[first + i - 1]));
    end
  endtask

  // a closed-row burst behind more hits to its bank's open row than the bound, at AGE_CAP 64
  // the memory is held until the window is full, so hits are always waiting once it runs
  task automatic passed_over_round(int slice);
    int base;
    int closed;
    int passed;
    int bound;
    write_register_checked(AGE_CAP, 32'd64);
    bound = 64 + WINDOW_DEPTH - 1;
    base = u_scoreboard.burst_count();
    closed = base + 5;
    u_memory.hold_ready_low = 1;
    for (int i = 0; i < 5; i++) u_motion.push(window_item(slice, 20, i));
    wait_accepted(1000);
    wait_core_cycles(40);
    u_motion.push(window_item(slice, 21, 0));
    for (int i = 0; i < bound + 25; i++) u_motion.push(window_item(slice, 20, i % 16));
    wait_core_cycles(300);
    u_memory.hold_ready_low = 0;
    drain(10000);
    write_register_checked(AGE_CAP, 32'd32);

    passed = 0;
    foreach (u_scoreboard.request_order[i]) begin
      int index;
      index = u_scoreboard.request_order[i];
      if (index == closed) break;
      if (index > closed && u_scoreboard.expected[index].bank[2:1] == 2'(slice)) passed++;
    end
    $display("closed-row burst of slice %0d passed over by %0d requests", slice, passed);
    if (passed > bound)
      fail($sformatf("closed-row burst of slice %0d behind a stream of hits was passed over by %0d requests, more than AGE_CAP + WINDOW_DEPTH - 1 = %0d",
                     slice, passed, bound));
  endtask

  // long stalls on both sides
  task automatic test_starvation();
    config_t settings;
    int refused;
    int offsets[$];
    settings = standard_config();
    settings.age_cap = 10'd32;
    set_busy_partners();
    u_memory.depth = 64;
    start(settings);

    // output credits withheld until the retire queue and reorder buffers fill
    u_interpolator.withhold = 1;
    refused = u_motion.refused_cycles;
    push_random(settings, 2400, 4, 32, 4);
    wait_core_cycles(6000);
    if (u_motion.refused_cycles - refused < 1000) fail("the input was never held back while output credits were withheld");
    u_interpolator.withhold = 0;

    // memory requests refused in long stretches
    for (int i = 0; i < 4; i++) begin
      wait_core_cycles(300);
      u_memory.hold_ready_low = 1;
      wait_core_cycles(500);
      u_memory.hold_ready_low = 0;
    end
    drain(40000);

    // one slice pair loaded through narrow units, with both kinds of stall
    for (int i = 0; i < 200; i++) u_motion.push(tile_item(4 * $urandom_range(127), 2 * $urandom_range(130)));
    for (int i = 0; i < 6; i++) begin
      u_memory.hold_ready_low = 1;
      wait_core_cycles(400);
      u_memory.hold_ready_low = 0;
      u_interpolator.withhold = 1;
      wait_core_cycles(300);
      u_interpolator.withhold = 0;
    end
    drain(40000);

    // a second burst whose data is held back, then returned late around the first grant
    set_workload_partners();
    offsets.delete();
    for (int delay = 0; delay <= 10; delay++) late_second_round(delay % SLICES, delay, offsets);
    late_second_round(3, 40, offsets);
    $display("late second bursts completed at these cycles after the first grant:%s", list_text(offsets));
    for (int offset = 0; offset <= 3; offset++)
      if (!(offset inside {offsets}))
        fail($sformatf("bench: no late return completed a second burst %0d cycles after the first grant", offset));

    // grant spacing with complete bursts at the head
    for (int slice = 0; slice < SLICES; slice++) complete_head_round(slice);

    // starvation bound
    for (int slice = 0; slice < SLICES; slice++) passed_over_round(slice);

    // deep reorder slots
    for (int slice = 0; slice < SLICES; slice++) deep_rob_round(slice, 200);
  endtask

  // reference model cases
  task automatic test_cases();
    string list;
    string names[$];
    int from;
    config_t settings;

    if (!$value$plusargs("cases=%s", list)) begin
      fail("no +cases=NAME,NAME given");
      return;
    end
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > from) names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end

    settings = standard_config();
    set_busy_partners();
    start(settings);

    foreach (names[c]) begin
      int item_count;
      int burst_count;
      int first;
      int mismatches;

      foreach (case_items[i]) case_items[i] = {96{1'b1}};
      foreach (case_bursts[i]) case_bursts[i] = 32'hFFFF_FFFF;
      $readmemh({"tests/cases/", names[c], ".items.hex"}, case_items);
      $readmemh({"tests/cases/", names[c], ".bursts.hex"}, case_bursts);
      item_count = 0;
      while (item_count < 4096 && case_items[item_count] != {96{1'b1}}) item_count++;
      burst_count = 0;
      while (burst_count < 16384 && case_bursts[burst_count] != 32'hFFFF_FFFF) burst_count++;
      if (item_count == 0 || burst_count == 0) begin
        fail($sformatf("case %s: no items or no bursts read", names[c]));
        continue;
      end

      first = u_scoreboard.burst_count();
      for (int i = 0; i < item_count; i++) u_motion.push(case_items[i]);
      drain(60000);

      // every burst that left, in block order, against the file
      if (u_scoreboard.burst_count() - first != burst_count)
        fail($sformatf("case %s: %0d bursts in the file, %0d retired", names[c], burst_count,
                       u_scoreboard.burst_count() - first));
      mismatches = 0;
      for (int i = 0; i < burst_count && first + i < u_scoreboard.burst_count(); i++) begin
        burst_t burst;
        burst = u_scoreboard.expected[first + i];
        if (case_bursts[i] != {5'b0, burst.bank, burst.row, burst.col} || u_scoreboard.output_cycle[first + i] < 0) begin
          mismatches++;
          if (mismatches <= 5)
            fail($sformatf("case %s burst %0d: file 0x%08h, retired 0x%08h", names[c], i, case_bursts[i],
                           {5'b0, burst.bank, burst.row, burst.col}));
        end
      end
      $display("case %s: %0d items, %0d bursts, %0d differ from the file", names[c], item_count, burst_count, mismatches);
    end
  endtask

endmodule
