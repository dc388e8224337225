module rfs_apb_regs (
  input  logic apb_pclk,
  input  logic apb_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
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

  logic [1:0] settle;
  logic settled;
  logic [9:0] word;
  logic [4:0] access_index;
  logic config_select;
  logic status_select;
  logic snapshot_select;
  logic counter_select;
  logic readable;
  logic access;
  logic core_ready;
  logic core_down;
  logic config_request;
  logic config_acknowledge;
  logic config_pending;
  logic config_by_write;
  logic config_match;
  logic config_match_last;
  logic config_idle;
  logic config_done;
  logic config_busy;
  logic write_issue;
  logic resend_issue;
  logic resend_pending;
  logic [4:0] resend_index;
  logic resend_clearing;
  logic size_invalid;
  logic commit;
  logic snapshot_request;
  logic snapshot_acknowledge;
  logic snapshot_pending;
  logic snapshot_match;
  logic snapshot_match_last;
  logic snapshot_idle;
  logic snapshot_issue;
  logic snapshot_done;
  logic plain_response;
  logic respond;
  logic response_error;
  logic [4:0] select_index;
  logic [31:0] config_read;
  logic [31:0] read_value;
  logic held_load;
  logic held_clock;
  logic [4:0] held_index;
  logic [31:0] held_value;
  logic ctrl_valid;
  logic [11:0] pic_width;
  logic [11:0] pic_height;
  logic size_clock;
  logic [9:0] age_cap;
  logic age_cap_clock;
  logic [15:0][31:0] base_table;
  logic counters_clock;
  logic [31:0] snapshot_bursts;
  logic [31:0] snapshot_issued;
  logic [31:0] snapshot_hits;
  logic [31:0] snapshot_urgent;
  logic [15:0] snapshot_item;
  logic [31:0] counter_bursts;
  logic [31:0] counter_issued;
  logic [31:0] counter_hits;
  logic [31:0] counter_urgent;
  logic [15:0] counter_item;

  // start-up
  // decisions wait two cycles after reset, until the synchronizers from the core domain show real values.
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // address decode
  assign word = apb_paddr[11:2];
  assign access_index = {word[6], word[3:0]};
  assign config_select = (word[9:2] == 8'd0 && word[1:0] != 2'd3) || word[9:4] == 6'b000100;
  assign status_select = word == 10'd3;
  assign snapshot_select = word == 10'd4;
  assign counter_select = word >= 10'd5 && word <= 10'd9;
  assign readable = config_select || status_select || counter_select;

  // picture sizes must be even and nonzero
  assign size_invalid = access_index == 5'd1 && (apb_pwdata[0] || apb_pwdata[16] || apb_pwdata[11:0] == 12'd0 || apb_pwdata[27:16] == 12'd0);
  assign access = apb_psel && apb_penable && !apb_pready;

  // crossings
  rfs_cfg_cdc u_cfg_cdc (
    .apb_pclk(apb_pclk),
    .apb_rst_n(apb_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .config_request(config_request),
    .config_index(held_index),
    .config_value(held_value),
    .config_acknowledge(config_acknowledge),
    .snapshot_request(snapshot_request),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot_bursts(snapshot_bursts),
    .snapshot_issued(snapshot_issued),
    .snapshot_hits(snapshot_hits),
    .snapshot_urgent(snapshot_urgent),
    .snapshot_item(snapshot_item),
    .core_ready(core_ready),
    .cfg_valid(cfg_valid),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .cfg_age_cap(cfg_age_cap),
    .cfg_base(cfg_base),
    .stat_retired(stat_retired),
    .stat_issue(stat_issue),
    .stat_hit(stat_hit),
    .stat_urgent(stat_urgent),
    .item_accepted(item_accepted),
    .item_id(item_id)
  );

  assign core_down = settled && !core_ready;

  // configuration handshake
  // an acknowledge counts once it has matched for two cycles with the core ready. a core reset returns
  // the acknowledge to 0, which can look like an answer, and core_ready falls within a cycle of it.
  assign config_match = config_request == config_acknowledge;
  assign config_idle = !config_pending && config_match;
  assign config_done = config_pending && config_match && config_match_last && core_ready;
  assign resend_issue = settled && core_ready && resend_pending && config_idle;
  assign write_issue = settled && core_ready && access && apb_pwrite && config_select && !size_invalid && !resend_pending && config_idle;
  assign commit = config_done && config_by_write;
  assign config_busy = config_pending || (resend_pending && core_ready);

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      config_request <= 1'b0;
      config_pending <= 1'b0;
      config_by_write <= 1'b0;
      config_match_last <= 1'b0;
    end else if (settled) begin
      config_match_last <= config_match;
      if (!core_ready) begin
        config_request <= 1'b0;
        config_pending <= 1'b0;
      end else if (write_issue || resend_issue) begin
        config_request <= !config_request;
        config_pending <= 1'b1;
        config_by_write <= write_issue;
      end else if (config_done) begin
        config_pending <= 1'b0;
      end
    end
  end

  // resend after either reset
  // ctrl goes first as 0, so a running core stops taking items before the bases change, and last with
  // its programmed value.
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      resend_pending <= 1'b1;
      resend_clearing <= 1'b1;
      resend_index <= 5'd0;
    end else if (core_down) begin
      resend_pending <= 1'b1;
      resend_clearing <= 1'b1;
      resend_index <= 5'd0;
    end else if (config_done && !config_by_write) begin
      if (resend_clearing) begin
        resend_clearing <= 1'b0;
        resend_index <= 5'd1;
      end else begin
        if (resend_index == 5'd0) begin
          resend_pending <= 1'b0;
        end
        if (resend_index == 5'd2) begin
          resend_index <= 5'd16;
        end else begin
          resend_index <= resend_index + 5'd1;
        end
      end
    end
  end

  // held index and value
  assign held_load = write_issue || resend_issue;
  assign select_index = resend_issue ? resend_index : access_index;

  rfs_clock_gate u_held_gate (
    .clk(apb_pclk),
    .enable(held_load),
    .test_enable(scan_en),
    .gated_clk(held_clock)
  );

  // no reset, so an apb reset leaves the value still while the core may be taking it.
  always_ff @(posedge held_clock) begin
    held_index <= select_index;
    held_value <= resend_issue ? (resend_clearing ? 32'd0 : config_read) : apb_pwdata;
  end

  // configuration registers
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ctrl_valid <= 1'b0;
    end else if (commit && held_index == 5'd0) begin
      ctrl_valid <= held_value[0];
    end
  end

  rfs_clock_gate u_size_gate (
    .clk(apb_pclk),
    .enable(commit && held_index == 5'd1),
    .test_enable(scan_en),
    .gated_clk(size_clock)
  );

  always_ff @(posedge size_clock or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pic_width <= rfs_pkg::PIC_WIDTH_RESET;
      pic_height <= rfs_pkg::PIC_HEIGHT_RESET;
    end else begin
      pic_width <= held_value[11:0];
      pic_height <= held_value[27:16];
    end
  end

  rfs_clock_gate u_age_cap_gate (
    .clk(apb_pclk),
    .enable(commit && held_index == 5'd2),
    .test_enable(scan_en),
    .gated_clk(age_cap_clock)
  );

  always_ff @(posedge age_cap_clock or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      age_cap <= rfs_pkg::AGE_CAP_RESET;
    end else begin
      age_cap <= held_value[9:0];
    end
  end

  for (genvar n = 0; n < 16; n++) begin : g_base
    logic clock;
    logic [31:0] value;

    rfs_clock_gate u_gate (
      .clk(apb_pclk),
      .enable(commit && held_index == {1'b1, 4'(n)}),
      .test_enable(scan_en),
      .gated_clk(clock)
    );

    always_ff @(posedge clock or negedge apb_rst_n) begin
      if (!apb_rst_n) begin
        value <= 32'd0;
      end else begin
        value <= held_value;
      end
    end

    assign base_table[n] = value;
  end

  // configuration read, shared with the resend
  always_comb begin
    case (select_index)
      5'd0: config_read = {31'd0, ctrl_valid};
      5'd1: config_read = {4'd0, pic_height, 4'd0, pic_width};
      5'd2: config_read = {22'd0, age_cap};
      default: config_read = base_table[select_index[3:0]];
    endcase
  end

  // snapshot handshake
  assign snapshot_match = snapshot_request == snapshot_acknowledge;
  assign snapshot_idle = !snapshot_pending && snapshot_match;
  assign snapshot_done = snapshot_pending && snapshot_match && snapshot_match_last && core_ready;
  assign snapshot_issue = settled && core_ready && access && apb_pwrite && snapshot_select && snapshot_idle;

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      snapshot_request <= 1'b0;
      snapshot_pending <= 1'b0;
      snapshot_match_last <= 1'b0;
    end else if (settled) begin
      snapshot_match_last <= snapshot_match;
      if (!core_ready) begin
        snapshot_request <= 1'b0;
        snapshot_pending <= 1'b0;
      end else if (snapshot_issue) begin
        snapshot_request <= !snapshot_request;
        snapshot_pending <= 1'b1;
      end else if (snapshot_done) begin
        snapshot_pending <= 1'b0;
      end
    end
  end

  // counters captured under the acknowledge
  rfs_clock_gate u_counters_gate (
    .clk(apb_pclk),
    .enable(snapshot_done),
    .test_enable(scan_en),
    .gated_clk(counters_clock)
  );

  always_ff @(posedge counters_clock or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      counter_bursts <= 32'd0;
      counter_issued <= 32'd0;
      counter_hits <= 32'd0;
      counter_urgent <= 32'd0;
      counter_item <= 16'd0;
    end else begin
      counter_bursts <= snapshot_bursts;
      counter_issued <= snapshot_issued;
      counter_hits <= snapshot_hits;
      counter_urgent <= snapshot_urgent;
      counter_item <= snapshot_item;
    end
  end

  // read data
  always_comb begin
    case (word)
      10'd3: read_value = {30'd0, config_busy, !core_ready};
      10'd5: read_value = counter_bursts;
      10'd6: read_value = counter_issued;
      10'd7: read_value = counter_hits;
      10'd8: read_value = counter_urgent;
      10'd9: read_value = {16'd0, counter_item};
      default: read_value = config_read;
    endcase
  end

  // response
  // handshake writes answer on their acknowledge. configuration reads wait a cycle while the resend
  // holds the shared read select.
  assign plain_response = settled && core_ready && access && !(apb_pwrite && ((config_select && !size_invalid) || snapshot_select))
                          && !(config_select && resend_issue);
  assign respond = (core_down && access) || commit || snapshot_done || plain_response;
  assign response_error = !core_ready || (plain_response && (apb_pwrite || !readable));

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= respond;
      apb_pslverr <= respond && response_error;
      if (respond && !apb_pwrite && readable) begin
        apb_prdata <= read_value;
      end else begin
        apb_prdata <= 32'd0;
      end
    end
  end

endmodule
