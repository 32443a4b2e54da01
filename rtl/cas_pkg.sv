package cas_pkg;

  // lane and response fields
  localparam int ADDR_W = 40;
  localparam int DATA_W = 64;
  localparam int TAG_W = 16;
  localparam int PORT_W = 2;
  localparam int ID_W = 7;
  localparam int LANE_W = ADDR_W + 2 * DATA_W + TAG_W;

  // block structure
  localparam int NUM_PORTS = 4;
  localparam int NUM_SLICES = 8;
  localparam int BANK_SEL_LSB = 6;
  localparam int BANK_SEL_W = 3;

  // retry queue and bank channel
  localparam int QUEUE_DEPTH = 128;
  localparam int QIDX_W = 7;
  localparam int BANK_CREDITS = 24;
  localparam int BANK_ROUND_TRIP = 20;
  localparam int CREDIT_W = 5;

  // slice queues, ages and retries
  localparam int INGRESS_DEPTH = 4;
  localparam int EGRESS_SLOTS = 32;
  localparam int EGRESS_PORT_LIMIT = 16;
  localparam int STAMP_W = 10;
  localparam int TIME_W = 20;
  localparam int RETRY_W = 4;
  localparam int BACKOFF_SHIFT_MAX = 3;
  localparam int STAT_COUNTERS = 8;

  // settings and counter chain
  localparam int CFG_BACKOFF_W = 8;
  localparam int CFG_AGE_W = 8;
  localparam int STAT_HOPS_W = 3;
  localparam int STAT_SEL_W = 3;
  localparam int STAT_DATA_W = 32;

  // scan chains, counted from the trial synthesis
  localparam int SLICE_SCAN_CHAINS = 14;
  localparam int TOP_SCAN_CHAINS = 6;
  localparam int SCAN_CHAINS = NUM_SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
