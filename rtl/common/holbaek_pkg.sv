package holbaek_pkg;

  // Sizing
  localparam int NUM_STREAMS = 32;
  localparam int NUM_CARRIERS = 4;
  localparam int STREAM_BITS = 5;
  localparam int SEQ_BITS = 16;

  // Tag and segment header
  localparam int TAG_BITS = 24;
  localparam int HEADER_BYTES = 5;

  // Finish-time arithmetic
  localparam int COST_BITS = 14;
  localparam int FINISH_BITS = 28;
  localparam int FINISH_FRACTION_BITS = 8;
  localparam int OUTSTANDING_BITS = 16;
  localparam int SKEW_BITS = 16;

  // Frames
  localparam int MODCOD_BITS = 5;
  localparam int OVERHEAD_BITS = 12;
  localparam int OLD_BYTES_BITS = 13;

  // Scan chains
  localparam int CARRIER_CHAINS = 2;
  localparam int TOP_CHAINS = 2;
  localparam int SCAN_CHAINS = TOP_CHAINS + NUM_CARRIERS * CARRIER_CHAINS;

endpackage
