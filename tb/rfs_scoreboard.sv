module rfs_scoreboard (
  input logic core_clk,
  input logic core_rst_n,
  input logic mv_valid,
  input logic mv_ready,
  input logic [95:0] mv_data,
  input logic mreq_valid,
  input logic mreq_ready,
  input logic [47:0] mreq_data,
  input logic mret_valid,
  input logic [63:0] mret_data,
  input logic [9:0] mret_tag,
  input logic mret_credit,
  input logic pix_valid,
  input logic [63:0] pix_data,
  input logic pix_credit,
  input logic apb_pclk,
  input logic apb_presetn,
  input logic apb_psel,
  input logic apb_penable,
  input logic apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  input logic apb_pready,
  input logic apb_pslverr,
  input logic scan_mode
);
  import rfs_tb_pkg::*;

  // two dispatches of slack for urgency seen one cycle late
  localparam int AGE_SLACK = 2;

  int cycle;
  int errors;
  bit trace;
  logic last_mv_ready;

  // configuration as the register file holds it
  config_t registers;
  bit write_pending;
  logic [11:0] pending_address;
  logic [31:0] pending_data;

  // nothing is judged before the first reset of each domain, since the design starts from any state
  bit core_armed;
  bit apb_armed;

  // apb reset
  int apb_edges_since_release;

  // the core keeps its settings after an APB reset until the resend's first transfer, CTRL as 0, arrives
  localparam int HELD_APB_CYCLES = 16;
  config_t held;
  config_t held_alt;
  bit held_has_alt;

  // age caps in force since the block was last idle
  int age_cap_low;
  int age_cap_high;

  // core reset
  // the core logic leaves reset two edges after the first edge that sees core_rst_n high,
  // and at that edge when scan_mode bypasses the synchronizer
  localparam int SYNC_STAGES = 2;
  // a resend sends CTRL twice, PIC_SIZE, AGE_CAP and sixteen bases one at a time, and mv_ready waits for the last
  localparam int RESEND_REGISTERS = 20;
  bit in_reset;
  int release_cycle;
  int first_cycle;
  int unrequested_total;

  // expected bursts in block order since the last core reset
  burst_t expected[$];
  int burst_item[$];
  int request_cycle[$];
  int return_beats[$];
  int last_return_cycle[$];
  int output_cycle[$];
  int slice_bursts[SLICES][$];
  int slice_retired[SLICES];
  int slice_unrequested[SLICES];
  int request_order[$];
  bit request_urgent[$];
  bit request_hit[$];

  // items accepted since the last core reset
  logic [95:0] item_data[$];
  int item_choice[$];

  // open rows as the slices see them
  bit row_open [8];
  logic [15:0] open_row [8];

  // output side
  int credit_cycles[$];
  int next_out;
  int out_beat;
  int previous_out;
  bit beat_one_ago;
  bit beat_two_ago;
  int initial_return_credits;

  // counters since the last core reset
  int items_accepted;
  int bursts_retired;
  int requests_issued;
  int requests_hit;
  int requests_urgent;
  logic [15:0] last_item_id;

  // whole run
  int latency_min;
  int latency_max;
  int latency_count;
  int bursts_total;
  int items_total;

  initial begin
    cycle = 0;
    errors = 0;
    trace = $test$plusargs("trace");
    last_mv_ready = 0;
    registers = reset_config();
    write_pending = 0;
    core_armed = 0;
    apb_armed = 0;
    apb_edges_since_release = 0;
    held = reset_config();
    held_alt = reset_config();
    held_has_alt = 0;
    age_cap_low = int'(AGE_CAP_RESET);
    age_cap_high = int'(AGE_CAP_RESET);
    pending_address = '0;
    pending_data = '0;
    in_reset = 1;
    release_cycle = 0;
    first_cycle = SYNC_STAGES;
    latency_min = 1 << 30;
    latency_max = -1;
    latency_count = 0;
    bursts_total = 0;
    items_total = 0;
    clear_traffic();
  end

  task automatic report(string message);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 30) $display("ERROR further errors are counted, not printed");
  endtask

  function automatic void clear_traffic();
    expected.delete();
    burst_item.delete();
    request_cycle.delete();
    return_beats.delete();
    last_return_cycle.delete();
    output_cycle.delete();
    request_order.delete();
    request_urgent.delete();
    request_hit.delete();
    item_data.delete();
    item_choice.delete();
    for (int s = 0; s < SLICES; s++) begin
      slice_bursts[s].delete();
      slice_retired[s] = 0;
      slice_unrequested[s] = 0;
    end
    for (int b = 0; b < 8; b++) begin
      row_open[b] = 0;
      open_row[b] = '0;
    end
    credit_cycles.delete();
    next_out = 0;
    out_beat = 0;
    previous_out = 0;
    beat_one_ago = 0;
    beat_two_ago = 0;
    initial_return_credits = 0;
    unrequested_total = 0;
    items_accepted = 0;
    bursts_retired = 0;
    requests_issued = 0;
    requests_hit = 0;
    requests_urgent = 0;
    last_item_id = '0;
  endfunction

  // row of a burst as its item captured it
  function automatic logic [15:0] burst_row(int index);
    if (expected[index].has_alt && item_choice[burst_item[index]] == 1) return expected[index].row_alt;
    return expected[index].row;
  endfunction

  // register file as the APB port leaves it
  always @(negedge apb_presetn) begin
    apb_armed = 1;
    held = registers;
    held_has_alt = write_pending && is_base(pending_address);
    held_alt = write_register(registers, pending_address, pending_data);
    registers = reset_config();
    write_pending = 0;
  end

  function automatic bit held_settings();
    return !apb_presetn || apb_edges_since_release < HELD_APB_CYCLES;
  endfunction

  always @(posedge apb_pclk) begin
    if (apb_armed) apb_transfer();
  end

  task automatic apb_transfer();
    if (!apb_presetn || apb_edges_since_release == 0) begin
      if (apb_pready) report(apb_presetn ? "apb_pready is 1 in the first cycle after the APB reset" : "apb_pready is 1 during the APB reset");
    end
    if (!apb_presetn) apb_edges_since_release = 0;
    else apb_edges_since_release++;

    if (!apb_presetn) begin
      registers = reset_config();
      write_pending = 0;
    end else if (apb_psel && !apb_penable) begin
      write_pending = apb_pwrite;
      pending_address = {apb_paddr[11:2], 2'b00};
      pending_data = apb_pwdata;
    end else if (apb_psel && apb_penable && apb_pready) begin
      if (apb_pwrite && !apb_pslverr) registers = write_register(registers, pending_address, pending_data);
      write_pending = 0;
    end
  endtask

  always @(negedge core_rst_n) begin
    core_armed = 1;
    in_reset = 1;
    clear_traffic();
  end

  always @(posedge core_clk) begin
    if (core_armed) core_transfer();
    cycle++;
  end

  task automatic core_transfer();
    if (!core_rst_n) begin
      idle_in_reset("during core_rst_n");
    end else begin
      if (in_reset) begin
        in_reset = 0;
        release_cycle = cycle;
        first_cycle = scan_mode ? cycle : cycle + SYNC_STAGES;
      end
      if (cycle < first_cycle) idle_in_reset("before the synchronized release");
      if (cycle < first_cycle + RESEND_REGISTERS - 1 && mv_ready)
        report($sformatf("mv_ready is 1 in cycle %0d after the synchronized release, before the resend can end",
                         cycle - first_cycle));
      if (mreq_valid && unrequested_total == 0) report("mreq_valid while every accepted burst has been requested");
      if (trace) print_trace();
      track_age_cap();
      accept_item();
      take_request();
      take_return();
      take_credits();
      take_output();
      beat_two_ago = beat_one_ago;
      beat_one_ago = mret_valid;
    end
  endtask

  // port events with +trace
  task automatic print_trace();
    if (pix_valid) $display("TRACE %0d output data 0x%016h", cycle, pix_data);
    if (pix_credit) $display("TRACE %0d output credit", cycle);
    if (mret_credit) $display("TRACE %0d return credit", cycle);
    if (mreq_valid && !mreq_ready) $display("TRACE %0d request waits", cycle);
    if (mv_ready != last_mv_ready) $display("TRACE %0d mv_ready %0d", cycle, mv_ready);
    last_mv_ready = mv_ready;
  endtask

  task automatic idle_in_reset(string when);
    if (mv_ready) report($sformatf("mv_ready is 1 %s", when));
    if (mreq_valid) report($sformatf("mreq_valid is 1 %s", when));
    if (mret_credit) report($sformatf("mret_credit is 1 %s", when));
    if (pix_valid) report($sformatf("pix_valid is 1 %s", when));
  endtask

  function automatic void track_age_cap();
    int low;
    int high;
    low = int'(registers.age_cap);
    high = low;
    if (write_pending && pending_address == AGE_CAP) begin
      if (int'(pending_data[9:0]) < low) low = int'(pending_data[9:0]);
      if (int'(pending_data[9:0]) > high) high = int'(pending_data[9:0]);
    end
    if (held_settings()) begin
      if (int'(held.age_cap) < low) low = int'(held.age_cap);
      if (int'(held.age_cap) > high) high = int'(held.age_cap);
    end
    if (idle() || low < age_cap_low) age_cap_low = low;
    if (idle() || high > age_cap_high) age_cap_high = high;
  endfunction

  // motion input
  task automatic accept_item();
    burst_t bursts[$];
    config_t settings;
    config_t alternative;
    bit has_alt;
    int item;
    if (!(mv_valid && mv_ready)) return;

    has_alt = 0;
    settings = registers;
    alternative = registers;
    if (held_settings()) begin
      settings = held;
      has_alt = held_has_alt;
      alternative = held_alt;
    end else if (write_pending) begin
      if (is_base(pending_address)) begin
        has_alt = 1;
        alternative = write_register(registers, pending_address, pending_data);
      end else if (pending_address == PIC_SIZE) begin
        report("bench: an item was accepted while a PIC_SIZE write was under way");
      end
    end
    if (!settings.cfg_valid && !(write_pending && pending_address == CTRL))
      report($sformatf("item 0x%04h accepted while CFG_VALID is 0", mv_data[95:80]));

    item = item_data.size();
    if (trace) $display("TRACE %0d item %0d id 0x%04h data 0x%024h", cycle, item, mv_data[95:80], mv_data);
    item_data.push_back(mv_data);
    item_choice.push_back(has_alt ? -1 : 0);
    item_bursts(mv_data, settings, alternative, has_alt, bursts);
    foreach (bursts[i]) begin
      int slice;
      slice = int'(bursts[i].bank[2:1]);
      slice_bursts[slice].push_back(expected.size());
      expected.push_back(bursts[i]);
      burst_item.push_back(item);
      request_cycle.push_back(-1);
      return_beats.push_back(0);
      last_return_cycle.push_back(-1);
      output_cycle.push_back(-1);
    end
    unrequested_total += bursts.size();
    items_accepted++;
    items_total++;
    last_item_id = mv_data[95:80];
  endtask

  // memory request
  task automatic take_request();
    int slice;
    int slot;
    int index;
    int ordinal;
    int pending_same_row;
    logic [2:0] bank;
    logic [15:0] row;
    logic [7:0] col;
    bit urgent;
    bit row_hit;
    int row_pending;
    if (!(mreq_valid && mreq_ready)) return;

    col = mreq_data[7:0];
    row = mreq_data[23:8];
    bank = mreq_data[26:24];
    slice = int'(mreq_data[36:35]);
    slot = int'(mreq_data[34:27]);
    urgent = mreq_data[37];
    row_hit = mreq_data[38];
    row_pending = int'(mreq_data[42:39]);
    if (trace) $display("TRACE %0d request tag %0d:%0d bank %0d row 0x%04h col 0x%02h urgent %0d hit %0d pending %0d",
                        cycle, slice, slot, bank, row, col, urgent, row_hit, row_pending);
    requests_issued++;
    if (row_hit) requests_hit++;
    if (urgent) requests_urgent++;

    // tag to burst
    index = -1;
    ordinal = slice_retired[slice] + ((slot - slice_retired[slice]) & (SLOTS - 1));
    while (ordinal < slice_bursts[slice].size()) begin
      if (request_cycle[slice_bursts[slice][ordinal]] < 0) begin
        index = slice_bursts[slice][ordinal];
        break;
      end
      ordinal += SLOTS;
    end
    if (index < 0) begin
      report($sformatf("request with tag %0d:%0d (bank %0d row 0x%04h col 0x%02h) matches no outstanding burst",
                       slice, slot, bank, row, col));
      return;
    end
    request_cycle[index] = cycle;
    unrequested_total--;
    request_order.push_back(index);
    request_urgent.push_back(urgent);
    request_hit.push_back(row_hit);

    // fields
    if (expected[index].has_alt && item_choice[burst_item[index]] < 0)
      item_choice[burst_item[index]] = (row == expected[index].row_alt && row != expected[index].row) ? 1 : 0;
    if (bank != expected[index].bank || row != burst_row(index) || col != expected[index].col)
      report($sformatf("request for burst %0d: bank %0d row 0x%04h col 0x%02h, expected bank %0d row 0x%04h col 0x%02h",
                       index, bank, row, col, expected[index].bank, burst_row(index), expected[index].col));
    if (bank[2:1] != 2'(slice))
      report($sformatf("request for burst %0d: tag slice %0d for bank %0d", index, slice, bank));
    if (mreq_data[43] != expected[index].chroma || mreq_data[47:44] != expected[index].ref_pic)
      report($sformatf("request for burst %0d: chroma %0d ref_pic %0d, expected chroma %0d ref_pic %0d",
                       index, mreq_data[43], mreq_data[47:44], expected[index].chroma, expected[index].ref_pic));

    // open row
    if (row_hit != (row_open[bank] && open_row[bank] == row))
      report($sformatf("request for burst %0d: row_hit %0d, but bank %0d has %s", index, row_hit, bank,
                       row_open[bank] ? $sformatf("row 0x%04h open", open_row[bank]) : "no row open"));
    row_open[bank] = 1;
    open_row[bank] = row;

    // age cap
    while (slice_unrequested[slice] < slice_bursts[slice].size() &&
           request_cycle[slice_bursts[slice][slice_unrequested[slice]]] >= 0)
      slice_unrequested[slice]++;
    if (age_cap_high == 0) begin
      // urgency is registered, so a request issued in its first cycle in the window is not marked urgent
      if (slice_unrequested[slice] < slice_bursts[slice].size() &&
          slice_bursts[slice][slice_unrequested[slice]] < index)
        report($sformatf("request for burst %0d ahead of older burst %0d of slice %0d with AGE_CAP 0",
                         index, slice_bursts[slice][slice_unrequested[slice]], slice));
    end else begin
      if (urgent && expected.size() - 1 - index < age_cap_low)
        report($sformatf("request for burst %0d is urgent with only %0d bursts after it (AGE_CAP %0d)",
                         index, expected.size() - 1 - index, age_cap_low));
      if (slice_unrequested[slice] < slice_bursts[slice].size() &&
          index - slice_bursts[slice][slice_unrequested[slice]] > age_cap_high + AGE_SLACK)
        report($sformatf("request for burst %0d while burst %0d of slice %0d waits, %0d bursts older (AGE_CAP %0d)",
                         index, slice_bursts[slice][slice_unrequested[slice]], slice,
                         index - slice_bursts[slice][slice_unrequested[slice]], age_cap_high));
    end

    // pending count bound
    pending_same_row = 0;
    for (int j = slice_unrequested[slice]; j < slice_bursts[slice].size(); j++) begin
      int other;
      other = slice_bursts[slice][j];
      if (request_cycle[other] < 0 && expected[other].bank == bank &&
          (expected[other].row == row || expected[other].has_alt && expected[other].row_alt == row))
        pending_same_row++;
    end
    if (row_pending > pending_same_row)
      report($sformatf("request for burst %0d: row_pending %0d, but only %0d bursts to that row are left",
                       index, row_pending, pending_same_row));
  endtask

  // memory return
  task automatic take_return();
    int slice;
    int slot;
    int index;
    int ordinal;
    if (!mret_valid) return;

    slice = int'(mret_tag[9:8]);
    slot = int'(mret_tag[7:0]);
    if (trace) $display("TRACE %0d return tag %0d:%0d data 0x%016h", cycle, slice, slot, mret_data);
    index = -1;
    ordinal = slice_retired[slice] + ((slot - slice_retired[slice]) & (SLOTS - 1));
    while (ordinal < slice_bursts[slice].size()) begin
      int candidate;
      candidate = slice_bursts[slice][ordinal];
      if (request_cycle[candidate] >= 0 && return_beats[candidate] < 4) begin
        index = candidate;
        break;
      end
      ordinal += SLOTS;
    end
    if (index < 0) begin
      report($sformatf("return beat with tag %0d:%0d matches no requested burst", slice, slot));
      return;
    end
    if (mret_data != beat_data(expected[index].bank, burst_row(index), expected[index].col, 2'(return_beats[index])))
      report($sformatf("bench: memory model returned wrong data for burst %0d", index));
    return_beats[index]++;
    if (return_beats[index] == 4) last_return_cycle[index] = cycle;
  endtask

  // credits
  task automatic take_credits();
    if (pix_credit) credit_cycles.push_back(cycle);

    if (mret_credit) begin
      if (!beat_two_ago && initial_return_credits < RETURN_CREDITS) begin
        initial_return_credits++;
        if (cycle < first_cycle + 8)
          report($sformatf("initial mret_credit in cycle %0d after the synchronized core reset release",
                           cycle - first_cycle));
      end else if (!beat_two_ago) begin
        report("mret_credit with no return beat two cycles earlier, beyond the 8 initial credits");
      end
    end else if (beat_two_ago) begin
      report("no mret_credit two cycles after a return beat");
    end
  endtask

  // output and retire timing
  task automatic take_output();
    int index;
    if (!pix_valid) begin
      if (out_beat != 0) begin
        report($sformatf("pix_valid fell after beat %0d of burst %0d", out_beat - 1, next_out));
        slice_retired[expected[next_out].bank[2:1]]++;
        out_beat = 0;
        next_out++;
      end
      return;
    end

    index = next_out;
    if (index >= expected.size()) begin
      report($sformatf("pix_valid with no burst left to retire (%0d retired)", next_out));
      return;
    end

    if (out_beat == 0) begin
      int ready;
      int latency;
      ready = -(1 << 30);
      if (index > 0) ready = previous_out - RETIRE_LATENCY + 4;
      if (last_return_cycle[index] < 0) begin
        report($sformatf("burst %0d left before its last beat returned (%0d of 4)", index, return_beats[index]));
      end else if (last_return_cycle[index] + 5 > ready) begin
        ready = last_return_cycle[index] + 5;
      end
      if (credit_cycles.size() < 4 * (index + 1)) begin
        report($sformatf("burst %0d left with %0d output credits given for %0d beats", index, credit_cycles.size(),
                         4 * (index + 1)));
      end else if (credit_cycles[4 * index + 3] + 2 > ready) begin
        ready = credit_cycles[4 * index + 3] + 2;
      end
      latency = cycle - ready;
      if (trace)
        $display("TRACE %0d retire burst %0d ready %0d: grant %0d, return %0d, credit %0d, request %0d",
                 cycle, index, ready, index > 0 ? previous_out - RETIRE_LATENCY + 4 : -1, last_return_cycle[index] + 5,
                 credit_cycles.size() >= 4 * (index + 1) ? credit_cycles[4 * index + 3] + 2 : -1, request_cycle[index]);
      if (latency != RETIRE_LATENCY)
        report($sformatf("burst %0d: beat 0 in cycle %0d, %0d cycles after its slot was ready in cycle %0d (previous beat 0 %0d, last return %0d, fourth credit %0d)",
                         index, cycle, latency, ready, index > 0 ? previous_out : -1, last_return_cycle[index],
                         credit_cycles.size() >= 4 * (index + 1) ? credit_cycles[4 * index + 3] : -1));
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      latency_count++;
      previous_out = cycle;
      output_cycle[index] = cycle;
    end

    if (pix_data != beat_data(expected[index].bank, burst_row(index), expected[index].col, 2'(out_beat)))
      report($sformatf("burst %0d beat %0d: pix_data 0x%016h, expected 0x%016h (bank %0d row 0x%04h col 0x%02h)",
                       index, out_beat, pix_data,
                       beat_data(expected[index].bank, burst_row(index), expected[index].col, 2'(out_beat)),
                       expected[index].bank, burst_row(index), expected[index].col));

    out_beat++;
    if (out_beat == 4) begin
      out_beat = 0;
      next_out++;
      slice_retired[expected[index].bank[2:1]]++;
      bursts_retired++;
      bursts_total++;
    end
  endtask

  // queries
  function automatic bit idle();
    return next_out == expected.size() && out_beat == 0;
  endfunction

  function automatic int outstanding();
    return expected.size() - next_out;
  endfunction

  function automatic int burst_count();
    return expected.size();
  endfunction

  // beats per 1,000 cycles between beat 0 of two bursts
  function automatic int beats_per_kcycle(int first, int last);
    longint beats;
    longint cycles;
    beats = 4 * longint'(last - first);
    cycles = longint'(output_cycle[last] - output_cycle[first]);
    if (cycles <= 0) return 0;
    return int'(beats * 1000 / cycles);
  endfunction

endmodule
