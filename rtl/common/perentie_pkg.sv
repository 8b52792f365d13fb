// Shared sizes, field layouts and codes of Perentie-TBR
package perentie_pkg;

  // sizing
  // set from the first synthesis count: see the run record on the lane choice
  localparam int BLEND_LANES = 2;
  localparam int EYES = 2;
  localparam int SLICES = 4;

  // Request register in the resolve engine is cycle 0. The slice holds a
  // request from cycle 1 and drives its sample from cycle 1 + SLICE_LATENCY - 1.
  localparam int SLICE_LATENCY = 7;
  localparam int ROUND_TRIP = SLICE_LATENCY + 1;
  localparam int MAX_ROUND_TRIP = 12;

  // request and return words
  localparam int REQ_BITS = 36;
  localparam int RET_BITS = 48;
  localparam int CHANNEL_BITS = 12;
  localparam int REQ_SLOT_LSB = 0;
  localparam int REQ_DENSITY_LSB = 6;
  localparam int REQ_X0_LSB = 8;
  localparam int REQ_Y0_LSB = 14;
  localparam int REQ_FX_LSB = 20;
  localparam int REQ_FY_LSB = 28;

  // pool geometry
  localparam int BANK_WORDS = 128;
  localparam int BANK_ADDR_BITS = 7;
  localparam int POOL_UNITS = 64;
  localparam int DESC_ENTRIES = 64;

  // densities
  localparam logic [1:0] DENSITY_FULL = 2'd0;
  localparam logic [1:0] DENSITY_HALF = 2'd1;
  localparam logic [1:0] DENSITY_QUARTER = 2'd2;

  // tile stream commands
  localparam logic [1:0] CMD_TILE = 2'd0;
  localparam logic [1:0] CMD_MESH = 2'd1;
  localparam logic [1:0] CMD_RETIRE = 2'd2;
  localparam logic [1:0] CMD_FRAME = 2'd3;

  localparam int TUSER_KIND_LSB = 0;
  localparam int TUSER_FIRST = 2;
  localparam int TUSER_EYE = 3;
  localparam int TUSER_X_LSB = 4;
  localparam int TUSER_Y_LSB = 12;
  localparam int TUSER_DENSITY_LSB = 20;

  // loads into the resolve engine
  localparam logic [1:0] LOAD_PUBLISH = 2'd0;
  localparam logic [1:0] LOAD_MESH = 2'd1;
  localparam logic [1:0] LOAD_CLEAR = 2'd2;
  localparam logic [1:0] LOAD_FRAME = 2'd3;

  // stream errors
  localparam int ERROR_RETIRE = 0;
  localparam int ERROR_FRAMING = 1;
  localparam int ERROR_DEADLOCK = 2;
  localparam int DEADLOCK_CYCLES = 1024;
  localparam int RETIRE_QUEUE_DEPTH = 8;
  localparam int EGRESS_DEPTH = 6;

  // register ring
  localparam int RING_NODE_DELAY = 8;
  localparam logic [1:0] RING_READ = 2'd1;
  localparam logic [1:0] RING_WRITE = 2'd2;
  localparam logic [1:0] RING_RESPONSE = 2'd3;
  localparam logic [5:0] STATUS_OK = 6'd0;
  localparam logic [5:0] STATUS_NOT_READY = 6'd1;
  localparam logic [5:0] STATUS_BUSY = 6'd2;
  localparam logic [5:0] STATUS_NO_REGISTER = 6'd3;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_SRC_WIDTH = 8'h02;
  localparam logic [7:0] REG_SRC_HEIGHT = 8'h03;
  localparam logic [7:0] REG_DST_TILES_X = 8'h04;
  localparam logic [7:0] REG_DST_TILES_Y = 8'h05;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h06;
  localparam logic [7:0] REG_SCRATCH = 8'h07;
  localparam logic [7:0] ID_PART = 8'h7B;

  localparam logic [11:0] SRC_SIZE_RESET = 12'd3240;
  localparam logic [7:0] DST_TILES_RESET = 8'd203;

  // scan
  localparam int SCAN_CHAINS = 16;

endpackage
