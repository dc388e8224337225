package rfs_pkg;

  // sizes
  localparam int WINDOW_DEPTH = 26;
  localparam int SLICES = 4;
  localparam int ROB_SLOTS = 256;
  localparam int RETIRE_DEPTH = 1024;
  localparam int REQ_CREDITS = 4;
  localparam int RETURN_CREDITS = 8;
  localparam int PIX_CREDIT_MAX = 32;
  localparam int REFS = 16;
  localparam int SEQ_BITS = 10;
  localparam int SLOT_BITS = 8;
  localparam int ROW_BITS = 16;
  localparam int COL_BITS = 8;

  // configuration defaults
  localparam logic [11:0] PIC_WIDTH_RESET = 12'd1920;
  localparam logic [11:0] PIC_HEIGHT_RESET = 12'd1080;
  localparam logic [9:0] AGE_CAP_RESET = 10'd64;

  // motion item, mv_data[95:0]
  typedef struct packed {
    logic [15:0] item_id;
    logic chroma_en;
    logic luma_en;
    logic [3:0] ref_pic;
    logic [6:0] height_m1;
    logic [6:0] width_m1;
    logic [11:0] pu_y;
    logic [11:0] pu_x;
    logic signed [17:0] mv_y;
    logic signed [17:0] mv_x;
  } motion_t;

  // memory request, mreq_data[47:0]
  typedef struct packed {
    logic [3:0] ref_pic;
    logic chroma;
    logic [3:0] row_pending;
    logic row_hit;
    logic urgent;
    logic [9:0] tag;
    logic [2:0] bank;
    logic [15:0] row;
    logic [7:0] col;
  } mem_request_t;

  // burst from the dispatcher to a slice, disp_data[39:0]
  typedef struct packed {
    logic [SEQ_BITS-1:0] seq;
    logic [3:0] ref_pic;
    logic chroma;
    logic bank_lsb;
    logic [15:0] row;
    logic [7:0] col;
  } slice_burst_t;

  // request from a slice to the arbiter, req_data[53:0]
  typedef struct packed {
    logic [SEQ_BITS-1:0] seq;
    logic [3:0] row_pending;
    logic row_hit;
    logic urgent;
    logic [3:0] ref_pic;
    logic chroma;
    logic [SLOT_BITS-1:0] slot;
    logic bank_lsb;
    logic [15:0] row;
    logic [7:0] col;
  } slice_request_t;

  // retire queue entry
  typedef struct packed {
    logic [7:0] item_id;
    logic [3:0] ref_pic;
    logic chroma;
    logic last;
    logic [1:0] slice;
  } retire_entry_t;

  // footprint tile, footprint generator to address map
  typedef struct packed {
    logic [7:0] item_id;
    logic last;
    logic chroma;
    logic [3:0] ref_pic;
    logic [15:0] base;
    logic [3:0] stride;
    logic [9:0] ty;
    logic [8:0] tx;
  } tile_t;

  // mapped burst, address map to dispatcher
  typedef struct packed {
    logic [7:0] item_id;
    logic last;
    logic chroma;
    logic [3:0] ref_pic;
    logic [2:0] bank;
    logic [15:0] row;
    logic [7:0] col;
  } burst_t;

endpackage
