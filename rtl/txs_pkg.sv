package txs_pkg;

  localparam int DESTINATIONS = 256;
  localparam int CLASSES = 4;
  localparam int MAX_PLANES = 8;

  // occupancy word fields, as stored in the banks
  localparam int OCC_BITS = 24;
  localparam int ARR_BITS = 16;
  localparam int DEF_BITS = 8;
  localparam int VOQ_BITS = OCC_BITS + ARR_BITS + DEF_BITS;
  localparam int DEST_WORDS_BITS = CLASSES * VOQ_BITS;

  localparam int OCC_LSB = 0;
  localparam int ARR_LSB = 24;
  localparam int DEF_LSB = 40;

  // lane control codes
  localparam logic [1:0] LANE_IDLE = 2'b00;
  localparam logic [1:0] LANE_HEADER = 2'b01;
  localparam logic [1:0] LANE_CELL = 2'b10;
  localparam logic [1:0] LANE_CHECK = 2'b11;

  // how a plane takes or leaves a destination in a guard
  localparam logic [1:0] SRC_NONE = 2'd0;
  localparam logic [1:0] SRC_FETCH = 2'd1;
  localparam logic [1:0] SRC_HANDOVER = 2'd2;
  localparam logic [1:0] SRC_KEEP = 2'd3;

  localparam logic [1:0] REL_NONE = 2'd0;
  localparam logic [1:0] REL_WRITEBACK = 2'd1;
  localparam logic [1:0] REL_HANDOVER = 2'd2;
  localparam logic [1:0] REL_KEEP = 2'd3;

  localparam int MIN_GUARD = 32;
  localparam int EPOCH_CYCLES = 4096;

endpackage
