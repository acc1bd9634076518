package mbe_pkg;

  // sizing
  localparam int LANES = 4;
  localparam int SLICES = 4;
  localparam int COLUMNS = 16;
  localparam int ENTRIES = 512 / LANES;
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int MACRO_DEPTH = 128;
  localparam int MACROS_DEEP = 4 / LANES;
  localparam int BANK_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // tile
  localparam int TILE_W = 64;
  localparam int TILE_H = 32;
  localparam int TILE_PIXELS = TILE_W * TILE_H;
  localparam int SLICE_PIXELS = TILE_PIXELS / SLICES;

  // streams
  localparam int DATA_BITS = 40;
  localparam int BEAT_BITS = DATA_BITS + 2;
  localparam int COMP_BITS = 10;

  // header kinds, tdata[39:38]
  localparam logic [1:0] HDR_TILE = 2'b00;
  localparam logic [1:0] HDR_RUN = 2'b01;

  // streak
  localparam int COORD_BITS = 12;
  localparam int STEP_BITS = 10;
  localparam int COUNT_BITS = 7;
  localparam int MAX_SAMPLES = 64;
  localparam int CHUNK = 16;
  localparam int WEIGHT_BITS = 16;
  localparam int PRODUCT_BITS = 26;
  localparam int SUM_BITS = 32;

  // transform arithmetic
  localparam int ACC_BITS = 48;
  localparam int COEF_BITS = 32;

  // register map
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_COMMIT = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_TILES = 8'h0C;
  localparam logic [7:0] REG_ERR = 8'h10;
  localparam logic [7:0] REG_IRQ_EN = 8'h14;
  localparam logic [7:0] REG_P_CTRL = 8'h18;
  localparam logic [7:0] REG_P_WFLOOR = 8'h1C;
  localparam logic [7:0] REG_P_A0 = 8'h20;
  localparam logic [7:0] REG_P_B0 = 8'h44;
  localparam logic [7:0] REG_DONE = 8'h68;
  localparam logic [7:0] REG_ID = 8'h7C;
  localparam logic [31:0] ID_VALUE = 32'h4D42_0100 | LANES;

  // error flag bits
  localparam int ERR_WFLOOR = 0;
  localparam int ERR_SAT = 1;
  localparam int ERR_STREAM = 2;

  // done flag bits
  localparam int DONE_TILE = 0;

  // pending-set defaults
  localparam logic [31:0] ONE_Q20 = 32'h0010_0000;
  localparam logic [31:0] ONE_Q28 = 32'h1000_0000;
  localparam logic [31:0] WFLOOR_DEFAULT = 32'h0010_0000;

  // scan
  localparam int SLICE_CHAINS = 8;
  localparam int TOP_CHAINS = 4;
  localparam int CHAINS = SLICES * SLICE_CHAINS + TOP_CHAINS;

endpackage
