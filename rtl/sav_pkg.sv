package sav_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int PIPES = 4;

  // key and verdict
  localparam int KEY_BITS = 72;
  localparam int VERDICT_BITS = 51;
  localparam int ADDRESS_BITS = 48;
  localparam int TAG_BITS = 17;
  localparam int PEER_BITS = 6;
  localparam int AS_BITS = 32;

  // tries
  localparam int LEVELS = 12;
  localparam int PTR_BITS = 9;
  localparam int RESULT_INDEX_BITS = 12;
  localparam int BUCKET_INDEX_BITS = 9;
  localparam int ENTRIES = 5;
  localparam int ENTRY_BITS = 49;

  // states
  localparam logic [1:0] STATE_NOT_FOUND = 2'd0;
  localparam logic [1:0] STATE_VALID = 2'd1;
  localparam logic [1:0] STATE_INVALID = 2'd2;
  localparam logic [1:0] STATE_INVALID_LENGTH = 2'd3;

  // update targets
  localparam int TARGET_BITS = 5;
  localparam logic [4:0] TARGET_RESULT = 5'd12;
  localparam logic [4:0] TARGET_BUCKET = 5'd16;
  localparam logic [4:0] TARGET_ACTION = 5'd20;

  // counts and timing
  localparam int OVERLAY_ENTRIES = 8;
  localparam int VERDICT_EDGE = 33;
  localparam int INIT_CYCLES = 272;
  localparam int SCAN_CHAINS = 8;

endpackage
