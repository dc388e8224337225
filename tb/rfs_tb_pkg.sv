package rfs_tb_pkg;

  localparam int SLICES = 4;
  localparam int SLOTS = 256;
  localparam int RETURN_CREDITS = 8;
  localparam int RETIRE_LATENCY = 8;
  localparam int WINDOW_DEPTH = 26;

  // register offsets
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] PIC_SIZE = 12'h004;
  localparam logic [11:0] AGE_CAP = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] SNAPSHOT = 12'h010;
  localparam logic [11:0] STAT_BURSTS = 12'h014;
  localparam logic [11:0] STAT_ISSUED = 12'h018;
  localparam logic [11:0] STAT_HITS = 12'h01C;
  localparam logic [11:0] STAT_URGENT = 12'h020;
  localparam logic [11:0] STAT_ITEM = 12'h024;
  localparam logic [11:0] BASE = 12'h100;

  localparam logic [31:0] PIC_SIZE_RESET = 32'h0438_0780;
  localparam logic [31:0] AGE_CAP_RESET = 32'h40;

  typedef struct packed {
    logic cfg_valid;
    logic [11:0] width;
    logic [11:0] height;
    logic [9:0] age_cap;
    logic [15:0][15:0] luma_base;
    logic [15:0][15:0] chroma_base;
  } config_t;

  typedef struct packed {
    logic [2:0] bank;
    logic [15:0] row;
    logic [15:0] row_alt;
    logic has_alt;
    logic [7:0] col;
    logic chroma;
    logic [3:0] ref_pic;
  } burst_t;

  function automatic config_t reset_config();
    config_t value;
    value = '0;
    value.width = PIC_SIZE_RESET[11:0];
    value.height = PIC_SIZE_RESET[27:16];
    value.age_cap = AGE_CAP_RESET[9:0];
    return value;
  endfunction

  // register map
  function automatic bit is_base(logic [11:0] address);
    return address[11:6] == 6'b000100;
  endfunction

  function automatic bit is_mapped(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return is_base(word) || word <= STAT_ITEM;
  endfunction

  function automatic bit is_writable(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return is_base(word) || word == CTRL || word == PIC_SIZE || word == AGE_CAP || word == SNAPSHOT;
  endfunction

  function automatic bit is_readable(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return is_mapped(word) && word != SNAPSHOT;
  endfunction

  function automatic logic [31:0] field_mask(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (is_base(word)) return 32'hFFFF_FFFF;
    case (word)
      CTRL: return 32'h0000_0001;
      PIC_SIZE: return 32'h0FFF_0FFF;
      AGE_CAP: return 32'h0000_03FF;
      STATUS: return 32'h0000_0003;
      STAT_ITEM: return 32'h0000_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic config_t write_register(config_t value, logic [11:0] address, logic [31:0] data);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (is_base(word)) begin
      value.luma_base[word[5:2]] = data[15:0];
      value.chroma_base[word[5:2]] = data[31:16];
    end else begin
      case (word)
        CTRL: value.cfg_valid = data[0];
        PIC_SIZE: begin
          value.width = data[11:0];
          value.height = data[27:16];
        end
        AGE_CAP: value.age_cap = data[9:0];
        default: ;
      endcase
    end
    return value;
  endfunction

  function automatic logic [31:0] read_register(config_t value, logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (is_base(word)) return {value.chroma_base[word[5:2]], value.luma_base[word[5:2]]};
    case (word)
      CTRL: return {31'b0, value.cfg_valid};
      PIC_SIZE: return {4'b0, value.height, 4'b0, value.width};
      AGE_CAP: return {22'b0, value.age_cap};
      default: return 32'b0;
    endcase
  endfunction

  // motion item fields
  function automatic logic [95:0] motion_item(int pu_x, int pu_y, int width, int height, int mv_x, int mv_y,
                                              int ref_pic, bit luma, bit chroma, int item_id);
    logic [95:0] item;
    item = '0;
    item[17:0] = 18'(mv_x);
    item[35:18] = 18'(mv_y);
    item[47:36] = 12'(pu_x);
    item[59:48] = 12'(pu_y);
    item[66:60] = 7'(width - 1);
    item[73:67] = 7'(height - 1);
    item[77:74] = 4'(ref_pic);
    item[78] = luma;
    item[79] = chroma;
    item[95:80] = 16'(item_id);
    return item;
  endfunction

  function automatic int clamp(int value, int high);
    if (value < 0) return 0;
    if (value > high) return high;
    return value;
  endfunction

  // address map
  function automatic burst_t tile_burst(int tx, int ty, int stride, logic [15:0] base, logic [15:0] base_alt,
                                        bit has_alt, bit chroma, logic [3:0] ref_pic);
    burst_t burst;
    logic [31:0] column;
    logic [31:0] line;
    column = 32'(tx);
    line = 32'(ty);
    burst.bank = {line[0], column[1:0]};
    burst.col = {line[4:1], column[5:2]};
    burst.row = 16'(32'(base) + (line >> 5) * 32'(stride) + (column >> 6));
    burst.row_alt = 16'(32'(base_alt) + (line >> 5) * 32'(stride) + (column >> 6));
    burst.has_alt = has_alt;
    burst.chroma = chroma;
    burst.ref_pic = ref_pic;
    return burst;
  endfunction

  // footprint and tile walk
  function automatic void item_bursts(logic [95:0] item, config_t settings, config_t settings_alt, bit has_alt,
                                      ref burst_t bursts[$]);
    int mv_x;
    int mv_y;
    int pu_x;
    int pu_y;
    int width_m1;
    int height_m1;
    int picture_width;
    int picture_height;
    int stride;
    int x0;
    int x1;
    int y0;
    int y1;
    logic [3:0] ref_pic;

    mv_x = int'($signed(item[17:0]));
    mv_y = int'($signed(item[35:18]));
    pu_x = int'(item[47:36]);
    pu_y = int'(item[59:48]);
    width_m1 = int'(item[66:60]);
    height_m1 = int'(item[73:67]);
    ref_pic = item[77:74];
    picture_width = int'(settings.width);
    picture_height = int'(settings.height);
    stride = (picture_width + 511) >> 9;

    if (item[78]) begin
      int xi;
      int yi;
      xi = pu_x + (mv_x >>> 4);
      yi = pu_y + (mv_y >>> 4);
      x0 = clamp(xi - 3, picture_width - 1);
      x1 = clamp(xi + width_m1 + 4, picture_width - 1);
      y0 = clamp(yi - 3, picture_height - 1);
      y1 = clamp(yi + height_m1 + 4, picture_height - 1);
      for (int ty = y0 >> 2; ty <= y1 >> 2; ty++)
        for (int tx = x0 >> 3; tx <= x1 >> 3; tx++)
          bursts.push_back(tile_burst(tx, ty, stride, settings.luma_base[ref_pic], settings_alt.luma_base[ref_pic],
                                      has_alt, 1'b0, ref_pic));
    end

    if (item[79]) begin
      int xc;
      int yc;
      int cw;
      int ch;
      cw = (width_m1 >> 1) + 1;
      ch = (height_m1 >> 1) + 1;
      xc = (pu_x >> 1) + (mv_x >>> 5);
      yc = (pu_y >> 1) + (mv_y >>> 5);
      x0 = clamp(xc - 1, picture_width / 2 - 1);
      x1 = clamp(xc + cw + 1, picture_width / 2 - 1);
      y0 = clamp(yc - 1, picture_height / 2 - 1);
      y1 = clamp(yc + ch + 1, picture_height / 2 - 1);
      for (int ty = y0 >> 2; ty <= y1 >> 2; ty++)
        for (int tx = x0 >> 2; tx <= x1 >> 2; tx++)
          bursts.push_back(tile_burst(tx, ty, stride, settings.chroma_base[ref_pic], settings_alt.chroma_base[ref_pic],
                                      has_alt, 1'b1, ref_pic));
    end
  endfunction

  // memory contents
  function automatic logic [63:0] beat_data(logic [2:0] bank, logic [15:0] row, logic [7:0] col, logic [1:0] beat);
    logic [31:0] key;
    key = {3'b0, bank, row, col, beat};
    // the key's three spare bits repeat its lowest ones, so that every data bit is driven to both levels
    return {key * 32'h9E37_79B1 + 32'h7F4A_7C15, key ^ {key[2:0], 29'b0}};
  endfunction

endpackage
