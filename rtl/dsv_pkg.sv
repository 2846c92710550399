package dsv_pkg;

  // sizing
  localparam int OUTSTANDING_MISSES = 12;
  localparam int QUEUE_DEPTH = 2 * OUTSTANDING_MISSES;
  localparam int REFILL_CREDITS = 8;
  localparam int TAG_SLOTS = 16;
  localparam int SLICES = 4;
  localparam int VIEWS = 8;
  localparam int COUNTERS = 8;

  // boundary buffers, sized for the registered credit round trip
  localparam int SLICE_REQUEST_ENTRIES = 4;
  localparam int SLICE_RETURN_ENTRIES = 5;

  // scan
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + 1;

  // widths
  localparam int ENTRY_BITS = $clog2(OUTSTANDING_MISSES);
  localparam int SLOT_BITS = $clog2(TAG_SLOTS);
  localparam int TILE_BITS = 24;
  localparam int KEY_BITS = 24;
  localparam int TAG_BITS = 10;
  localparam int ROW_BITS = 7;

  // request word fields
  localparam int REQ_TAG_LSB = 0;
  localparam int REQ_VIEW_LSB = 10;
  localparam int REQ_TILE_LSB = 16;
  localparam int REQ_OFFSET_LSB = 40;
  localparam int REQ_MASK_LSB = 64;

  // refill request fields
  localparam int RFQ_ADDRESS_LSB = 0;
  localparam int RFQ_COUNT_LSB = 27;
  localparam int RFQ_ID_LSB = 32;

  // refill ids: bit 7 marks the metadata fetch
  localparam logic [7:0] META_ID = 8'h80;

  // formats
  typedef enum logic [1:0] {
    FMT_D24S8 = 2'd0,
    FMT_D24X8 = 2'd1,
    FMT_D32F = 2'd2,
    FMT_D32F_S8X24 = 2'd3
  } format_t;

  // metadata modes
  typedef enum logic [1:0] {
    MODE_CLEAR = 2'd0,
    MODE_DELTA8 = 2'd1,
    MODE_DELTA16 = 2'd2,
    MODE_RAW = 2'd3
  } meta_mode_t;

  // fill kinds sent to a slice
  typedef enum logic [2:0] {
    FILL_CLEAR = 3'd0,
    FILL_DELTA8 = 3'd1,
    FILL_DELTA16 = 3'd2,
    FILL_RAW32 = 3'd3,
    FILL_RAW64 = 3'd4
  } fill_kind_t;

  // top to slice request
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [2:0] view;
    logic [TILE_BITS-1:0] tile;
    logic [KEY_BITS-1:0] key;
    format_t format;
    logic stencil;
    logic [3:0][5:0] offset;
    logic [3:0] mask;
  } slice_request_t;

  // slice to top miss
  typedef struct packed {
    logic [ENTRY_BITS-1:0] entry;
    logic [2:0] view;
    logic [TILE_BITS-1:0] tile;
  } slice_miss_t;

  // top to slice fill command
  typedef struct packed {
    logic [ENTRY_BITS-1:0] entry;
    fill_kind_t kind;
    logic separate;
    logic depth24;
    logic replace_depth;
    logic replace_stencil;
    logic [31:0] depth_clear;
    logic [7:0] stencil_clear;
  } fill_command_t;

  // top to slice fill beat
  typedef struct packed {
    logic [ENTRY_BITS-1:0] entry;
    logic [3:0] index;
    logic [255:0] data;
  } fill_beat_t;

  // slice to top return
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [127:0] data;
  } slice_return_t;

  // slice event pulses
  typedef struct packed {
    logic hit;
    logic miss;
    logic joined;
    logic contention;
  } slice_events_t;

endpackage
