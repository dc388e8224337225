module rfs_addr_map
  import rfs_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic tile_valid,
  output logic tile_ready,
  input  tile_t tile,
  output logic burst_valid,
  input  logic burst_ready,
  output burst_t burst
);

  logic skid_valid;
  logic skid_valid_next;
  logic skid_load;
  logic skid_clk;
  tile_t skid;
  tile_t source;
  logic source_valid;
  logic [8:0] offset;

  logic mapped_valid;
  logic mapped_ready;
  logic mapped_load;
  logic mapped_clk;
  burst_t mapped;
  logic [8:0] mapped_offset;

  logic burst_load;
  logic burst_clk;

  // input skid
  // a tile that arrives while the map stage is held waits here, so tile_ready can come from a register
  assign source = skid_valid ? skid : tile;
  assign source_valid = skid_valid | (tile_valid & tile_ready);
  assign skid_load = tile_valid & tile_ready & !mapped_ready;
  assign skid_valid_next = skid_load | (skid_valid & !mapped_ready);

  rfs_clock_gate u_skid_gate (
    .clk(core_clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid <= '0;
    end else begin
      skid <= tile;
    end
  end

  // bank, column and row offset
  assign offset = ({4'd0, source.ty[9:5]} * {5'd0, source.stride}) + {6'd0, source.tx[8:6]};
  assign mapped_ready = !mapped_valid | burst_load;
  assign mapped_load = source_valid & mapped_ready;

  rfs_clock_gate u_mapped_gate (
    .clk(core_clk),
    .enable(mapped_load),
    .test_enable(scan_en),
    .gated_clk(mapped_clk)
  );

  always_ff @(posedge mapped_clk or negedge rst_n) begin
    if (!rst_n) begin
      mapped <= '0;
      mapped_offset <= '0;
    end else begin
      mapped.item_id <= source.item_id;
      mapped.last <= source.last;
      mapped.chroma <= source.chroma;
      mapped.ref_pic <= source.ref_pic;
      mapped.bank <= {source.ty[0], source.tx[1:0]};
      mapped.row <= source.base;
      mapped.col <= {source.ty[4:1], source.tx[5:2]};
      mapped_offset <= offset;
    end
  end

  // row address
  assign burst_load = mapped_valid & (!burst_valid | burst_ready);

  rfs_clock_gate u_burst_gate (
    .clk(core_clk),
    .enable(burst_load),
    .test_enable(scan_en),
    .gated_clk(burst_clk)
  );

  always_ff @(posedge burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst <= '0;
    end else begin
      burst.item_id <= mapped.item_id;
      burst.last <= mapped.last;
      burst.chroma <= mapped.chroma;
      burst.ref_pic <= mapped.ref_pic;
      burst.bank <= mapped.bank;
      burst.row <= mapped.row + {7'd0, mapped_offset};
      burst.col <= mapped.col;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      tile_ready <= 1'b0;
      mapped_valid <= 1'b0;
      burst_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      tile_ready <= !skid_valid_next;
      mapped_valid <= mapped_load | (mapped_valid & !burst_load);
      burst_valid <= burst_load | (burst_valid & !burst_ready);
    end
  end

endmodule
