module rfs_motion_source (
  input logic clock,
  input logic reset_n,
  output logic valid,
  input logic ready,
  output logic [95:0] data
);

  int gap_percent = 0;
  logic [95:0] items[$];
  int refused_cycles;

  initial begin
    valid = 0;
    data = '0;
    refused_cycles = 0;
  end

  always @(negedge reset_n) begin
    items.delete();
    valid <= 0;
  end

  always @(posedge clock) begin
    bit holding;
    holding = 0;
    if (valid) begin
      if (ready) begin
        void'(items.pop_front());
      end else begin
        refused_cycles++;
        holding = 1;
      end
    end

    #1;
    if (!reset_n || items.size() == 0) begin
      valid = 0;
    end else if (holding) begin
      valid = 1;
    end else if (!($urandom_range(99) < gap_percent)) begin
      valid = 1;
      data = items[0];
    end else begin
      valid = 0;
    end
  end

  function automatic void push(logic [95:0] item);
    items.push_back(item);
  endfunction

  function automatic int pending();
    return items.size();
  endfunction

endmodule
