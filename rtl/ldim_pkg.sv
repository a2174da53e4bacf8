package ldim_pkg;

  // panel and zone geometry
  localparam int ACTIVE_CLOCKS = 960;
  localparam int ACTIVE_LINES = 1080;
  localparam int ZONE_COLUMNS = 32;
  localparam int ZONE_ROWS = 18;
  localparam int ZONES = 576;
  localparam int GRID_COLUMNS = 192;
  localparam int GRID_ROWS = 108;
  localparam int LANES = 6;

  // video timing
  localparam int LATENCY = 12;
  localparam int MISSING_CLOCKS = 1500000;

  // configuration taken by the pixel domain at each vertical sync
  typedef struct packed {
    logic        enable;
    logic [7:0]  blend;
    logic [7:0]  spatial_center;
    logic [7:0]  spatial_edge;
    logic [7:0]  spatial_corner;
    logic [8:0]  temporal;
    logic [11:0] level_min;
    logic [4:0]  spread_shift;
    logic [15:0] gain_max;
    logic [9:0]  clip_knee;
    logic [7:0]  clip_slope;
  } config_t;

  // pixel-domain state reported to the register port
  typedef struct packed {
    logic [15:0] good_frames;
    logic [15:0] skipped_sets;
    logic        enable_taken;
    logic        levels_valid;
    logic        grid_valid;
    logic        newest_bank;
    logic        stream_busy;
    logic [13:0] row_cycles;
  } status_t;

endpackage
