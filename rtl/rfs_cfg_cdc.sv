module rfs_cfg_cdc (
  input  logic apb_pclk,
  input  logic apb_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic config_request,
  input  logic [4:0] config_index,
  input  logic [31:0] config_value,
  output logic config_acknowledge,
  input  logic snapshot_request,
  output logic snapshot_acknowledge,
  output logic [31:0] snapshot_bursts,
  output logic [31:0] snapshot_issued,
  output logic [31:0] snapshot_hits,
  output logic [31:0] snapshot_urgent,
  output logic [15:0] snapshot_item,
  output logic core_ready,
  output logic cfg_valid,
  output logic [11:0] cfg_width,
  output logic [11:0] cfg_height,
  output logic [9:0] cfg_age_cap,
  output logic [511:0] cfg_base,
  input  logic stat_retired,
  input  logic [3:0] stat_issue,
  input  logic [3:0] stat_hit,
  input  logic [3:0] stat_urgent,
  input  logic item_accepted,
  input  logic [15:0] item_id
);

  logic config_request_core;
  logic config_acknowledge_core;
  logic snapshot_request_core;
  logic snapshot_acknowledge_core;
  logic [1:0] settle;
  logic core_armed;
  logic config_take;
  logic snapshot_take;
  logic size_load;
  logic size_clock;
  logic age_cap_load;
  logic age_cap_clock;
  logic retired_event;
  logic [3:0] issue_events;
  logic [3:0] hit_events;
  logic [3:0] urgent_events;
  logic [31:0] bursts_count;
  logic [31:0] issued_count;
  logic [31:0] hits_count;
  logic [31:0] urgent_count;
  logic [15:0] last_item;
  logic bursts_clock;
  logic issued_clock;
  logic hits_clock;
  logic urgent_clock;
  logic item_clock;
  logic snapshot_clock;

  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    count_ones = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
  endfunction

  // requests into the core domain
  rfs_sync u_config_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(config_request),
    .q(config_request_core)
  );

  rfs_sync u_snapshot_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(snapshot_request),
    .q(snapshot_request_core)
  );

  // acknowledges and core state into the apb domain
  rfs_sync u_config_acknowledge_sync (
    .clk(apb_pclk),
    .rst_n(apb_rst_n),
    .d(config_acknowledge_core),
    .q(config_acknowledge)
  );

  rfs_sync u_snapshot_acknowledge_sync (
    .clk(apb_pclk),
    .rst_n(apb_rst_n),
    .d(snapshot_acknowledge_core),
    .q(snapshot_acknowledge)
  );

  rfs_sync u_core_ready_sync (
    .clk(apb_pclk),
    .rst_n(apb_rst_n),
    .d(core_armed),
    .q(core_ready)
  );

  // core start-up
  // serve no request until both synchronized requests have read 0 after reset. a request raised
  // before a core reset is withdrawn by the apb side, and must not be taken for a new one meanwhile.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle <= 2'b00;
      core_armed <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1] && !config_request_core && !snapshot_request_core) begin
        core_armed <= 1'b1;
      end
    end
  end

  // acknowledges follow the requests
  assign config_take = core_armed && (config_request_core != config_acknowledge_core);
  assign snapshot_take = core_armed && (snapshot_request_core != snapshot_acknowledge_core);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_acknowledge_core <= 1'b0;
      snapshot_acknowledge_core <= 1'b0;
    end else begin
      if (config_take) begin
        config_acknowledge_core <= config_request_core;
      end
      if (snapshot_take) begin
        snapshot_acknowledge_core <= snapshot_request_core;
      end
    end
  end

  // configuration copy
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_valid <= 1'b0;
    end else if (config_take && config_index == 5'd0) begin
      cfg_valid <= config_value[0];
    end
  end

  assign size_load = config_take && config_index == 5'd1;

  rfs_clock_gate u_size_gate (
    .clk(core_clk),
    .enable(size_load),
    .test_enable(scan_en),
    .gated_clk(size_clock)
  );

  always_ff @(posedge size_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_width <= rfs_pkg::PIC_WIDTH_RESET;
      cfg_height <= rfs_pkg::PIC_HEIGHT_RESET;
    end else begin
      cfg_width <= config_value[11:0];
      cfg_height <= config_value[27:16];
    end
  end

  assign age_cap_load = config_take && config_index == 5'd2;

  rfs_clock_gate u_age_cap_gate (
    .clk(core_clk),
    .enable(age_cap_load),
    .test_enable(scan_en),
    .gated_clk(age_cap_clock)
  );

  always_ff @(posedge age_cap_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_age_cap <= rfs_pkg::AGE_CAP_RESET;
    end else begin
      cfg_age_cap <= config_value[9:0];
    end
  end

  for (genvar n = 0; n < 16; n++) begin : g_base
    logic load;
    logic clock;
    logic [31:0] value;

    assign load = config_take && config_index == {1'b1, 4'(n)};

    rfs_clock_gate u_gate (
      .clk(core_clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(clock)
    );

    always_ff @(posedge clock or negedge core_rst_n) begin
      if (!core_rst_n) begin
        value <= 32'd0;
      end else begin
        value <= config_value;
      end
    end

    assign cfg_base[32*n +: 32] = value;
  end

  // event registers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      retired_event <= 1'b0;
      issue_events <= 4'd0;
      hit_events <= 4'd0;
      urgent_events <= 4'd0;
    end else begin
      retired_event <= stat_retired;
      issue_events <= stat_issue;
      hit_events <= stat_hit;
      urgent_events <= stat_urgent;
    end
  end

  // status counters
  rfs_clock_gate u_bursts_gate (
    .clk(core_clk),
    .enable(retired_event),
    .test_enable(scan_en),
    .gated_clk(bursts_clock)
  );

  always_ff @(posedge bursts_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bursts_count <= 32'd0;
    end else begin
      bursts_count <= bursts_count + 32'd1;
    end
  end

  rfs_clock_gate u_issued_gate (
    .clk(core_clk),
    .enable(|issue_events),
    .test_enable(scan_en),
    .gated_clk(issued_clock)
  );

  always_ff @(posedge issued_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issued_count <= 32'd0;
    end else begin
      issued_count <= issued_count + 32'(count_ones(issue_events));
    end
  end

  rfs_clock_gate u_hits_gate (
    .clk(core_clk),
    .enable(|hit_events),
    .test_enable(scan_en),
    .gated_clk(hits_clock)
  );

  always_ff @(posedge hits_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hits_count <= 32'd0;
    end else begin
      hits_count <= hits_count + 32'(count_ones(hit_events));
    end
  end

  rfs_clock_gate u_urgent_gate (
    .clk(core_clk),
    .enable(|urgent_events),
    .test_enable(scan_en),
    .gated_clk(urgent_clock)
  );

  always_ff @(posedge urgent_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      urgent_count <= 32'd0;
    end else begin
      urgent_count <= urgent_count + 32'(count_ones(urgent_events));
    end
  end

  rfs_clock_gate u_item_gate (
    .clk(core_clk),
    .enable(item_accepted),
    .test_enable(scan_en),
    .gated_clk(item_clock)
  );

  always_ff @(posedge item_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last_item <= 16'd0;
    end else begin
      last_item <= item_id;
    end
  end

  // snapshot held for the apb side
  // no reset, so the copy stays still through a core reset while the apb side may be capturing it.
  rfs_clock_gate u_snapshot_gate (
    .clk(core_clk),
    .enable(snapshot_take),
    .test_enable(scan_en),
    .gated_clk(snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot_bursts <= bursts_count;
    snapshot_issued <= issued_count;
    snapshot_hits <= hits_count;
    snapshot_urgent <= urgent_count;
    snapshot_item <= last_item;
  end

endmodule
