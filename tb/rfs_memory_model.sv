module rfs_memory_model (
  input logic clock,
  input logic reset_n,
  input logic request_valid,
  output logic request_ready,
  input logic [47:0] request_data,
  output logic return_valid,
  output logic [63:0] return_data,
  output logic [9:0] return_tag,
  input logic return_credit
);
  import rfs_tb_pkg::*;

  typedef struct packed {
    logic [2:0] bank;
    logic [15:0] row;
    logic [7:0] col;
    logic [9:0] tag;
    int ready_cycle;
  } pending_t;

  // settings
  int hit_latency = 8;
  int miss_latency = 20;
  int jitter = 0;
  int depth = 48;
  int ready_low_percent = 0;
  int gap_percent = 0;
  bit hold_ready_low = 0;
  int pass_requests = 0;
  int skew = 0;
  int held_tag = -1;

  // state
  pending_t queue[$];
  logic [15:0] open_row [8];
  bit row_open [8];
  int credits;
  int cycle;
  bit released;
  bit in_burst;
  pending_t current;
  int beat;
  int accepted;
  int beats_sent;
  int errors;

  // request stability
  bit waiting;
  logic [47:0] waiting_data;

  // reset synchronizer and skew, from the first reset on
  bit armed;
  logic [1:0] sync;
  int since_release;

  initial begin
    request_ready = 0;
    return_valid = 0;
    return_data = '0;
    return_tag = '0;
    cycle = 0;
    errors = 0;
    armed = 0;
    clear();
  end

  function automatic void clear();
    queue.delete();
    for (int b = 0; b < 8; b++) begin
      row_open[b] = 0;
      open_row[b] = '0;
    end
    credits = 0;
    released = 0;
    in_burst = 0;
    beat = 0;
    accepted = 0;
    beats_sent = 0;
    waiting = 0;
    sync = '0;
    since_release = 0;
  endfunction

  task automatic report(string message);
    errors++;
    if (errors <= 20) $display("ERROR memory model, cycle %0d: %s", cycle, message);
  endtask

  always @(negedge reset_n) begin
    armed = 1;
    clear();
    request_ready <= 0;
    return_valid <= 0;
  end

  // the request whose data is ready first, leaving out a held tag
  function automatic int pick();
    int best;
    best = -1;
    for (int i = 0; i < queue.size(); i++)
      if (queue[i].ready_cycle <= cycle && int'(queue[i].tag) != held_tag &&
          (best < 0 || queue[i].ready_cycle < queue[best].ready_cycle)) best = i;
    return best;
  endfunction

  always @(posedge clock) begin
    cycle++;
    sync = {sync[0], reset_n};

    if (!reset_n || !armed) begin
      clear();
    end else if (!released) begin
      if (sync[1]) since_release++;
      if (sync[1] && since_release > skew) released = 1;
      if (return_credit) report("mret_credit while the memory controller is still in reset");
      if (request_valid) report("mreq_valid while the memory controller is still in reset");
    end else begin
      // request channel
      if (request_valid && request_ready) begin
        pending_t entry;
        int latency;
        entry.bank = request_data[26:24];
        entry.row = request_data[23:8];
        entry.col = request_data[7:0];
        entry.tag = request_data[36:27];
        latency = (row_open[entry.bank] && open_row[entry.bank] == entry.row) ? hit_latency : miss_latency;
        if (jitter > 0) latency += $urandom_range(jitter);
        entry.ready_cycle = cycle + latency;
        row_open[entry.bank] = 1;
        open_row[entry.bank] = entry.row;
        queue.push_back(entry);
        accepted++;
        waiting = 0;
        if (hold_ready_low && pass_requests > 0) pass_requests--;
      end else if (request_valid) begin
        if (waiting && request_data != waiting_data) report("mreq_data changed while mreq_valid waited for mreq_ready");
        waiting = 1;
        waiting_data = request_data;
      end else begin
        if (waiting) report("mreq_valid dropped before the transfer");
        waiting = 0;
      end

      // return credits
      if (return_credit) credits++;
      if (credits > RETURN_CREDITS) report($sformatf("%0d return credits held, more than %0d", credits, RETURN_CREDITS));
    end

    #1;
    if (!released || !reset_n) begin
      request_ready = 0;
      return_valid = 0;
    end else begin
      // requests let through while the port is held
      request_ready = (!hold_ready_low || pass_requests > 0) && queue.size() < depth &&
                      !($urandom_range(99) < ready_low_percent);

      // return channel
      return_valid = 0;
      if (credits > 0 && !($urandom_range(99) < gap_percent)) begin
        if (!in_burst) begin
          int index;
          index = pick();
          if (index >= 0) begin
            current = queue[index];
            queue.delete(index);
            in_burst = 1;
            beat = 0;
          end
        end
        if (in_burst) begin
          return_valid = 1;
          return_tag = current.tag;
          return_data = beat_data(current.bank, current.row, current.col, 2'(beat));
          credits--;
          beats_sent++;
          beat++;
          if (beat == 4) in_burst = 0;
        end
      end
    end
  end

endmodule
