package gimli_pkg;

  // sizing
  localparam int QUEUE_DEPTH = 12;
  localparam int ROB_DEPTH = 32;
  localparam int GRANT_DELAY = 16;

  // fixed widths
  localparam int PIPES = 4;
  localparam int WALKERS = 4;
  localparam int LEVELS = 6;
  localparam int SLOT_BITS = 5;
  localparam int NEXTHOP_BITS = 16;
  localparam int TAG_BITS = 8;
  localparam int DEST_BITS = 24;
  localparam int ROOT_BITS = 7;
  localparam int RESULT_BITS = 10;

  // ring frame
  localparam int FRAME_BYTES = 11;
  localparam int TARGET_BITS = 4;

  // node fields
  localparam int INTERNAL_LSB = 0;
  localparam int EXTERNAL_LSB = 15;
  localparam int CHILD_LSB = 31;
  localparam int RESULT_LSB = 39;

endpackage
