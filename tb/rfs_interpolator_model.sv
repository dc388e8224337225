module rfs_interpolator_model (
  input logic clock,
  input logic reset_n,
  input logic beat_valid,
  output logic credit
);

  // settings
  int initial_credits = 16;
  int skew = 0;
  int start_delay = 8;
  bit withhold = 0;
  int withhold_percent = 0;

  // state, from the first reset on
  bit armed;
  logic [1:0] sync;
  int since_release;
  bit released;
  int initial_left;
  int owed;
  int credits_sent;
  int beats_received;
  int cycle;
  int errors;

  initial begin
    credit = 0;
    cycle = 0;
    errors = 0;
    armed = 0;
    clear();
  end

  function automatic void clear();
    sync = '0;
    since_release = 0;
    released = 0;
    initial_left = 0;
    owed = 0;
    credits_sent = 0;
    beats_received = 0;
  endfunction

  task automatic report(string message);
    errors++;
    if (errors <= 20) $display("ERROR interpolator model, cycle %0d: %s", cycle, message);
  endtask

  always @(negedge reset_n) begin
    armed = 1;
    clear();
    credit <= 0;
  end

  always @(posedge clock) begin
    cycle++;
    sync = {sync[0], reset_n};

    if (!reset_n || !armed) begin
      clear();
    end else if (!released) begin
      if (sync[1]) since_release++;
      if (sync[1] && since_release > skew) begin
        released = 1;
        initial_left = initial_credits;
        since_release = 0;
      end
      if (beat_valid) report("pix_valid while the interpolator is still in reset");
    end else begin
      since_release++;
      if (beat_valid) begin
        beats_received++;
        owed++;
        if (beats_received > credits_sent) report("pix_valid without an output credit");
      end
    end

    #1;
    credit = 0;
    if (released && reset_n) begin
      if (initial_left > 0) begin
        if (since_release >= start_delay) begin
          credit = 1;
          initial_left--;
          credits_sent++;
        end
      end else if (owed > 0 && !withhold && !($urandom_range(99) < withhold_percent)) begin
        credit = 1;
        owed--;
        credits_sent++;
      end
    end
  end

endmodule
