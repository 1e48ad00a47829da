package luteq_pkg;

  // sizing
  localparam int TAPS = 9;
  localparam int PRE_TAPS = 2;
  localparam int POST_TAPS = TAPS - PRE_TAPS - 1;
  localparam int WINDOW = 10 + TAPS - 1;

  // lane organisation
  localparam int SLICES = 10;
  localparam int EQS = 4;
  localparam int SYMBOLS = 40;
  localparam int BANKS = 16;

  // number formats
  localparam int SAMPLE_BITS = 8;
  localparam int TAP_BITS = 8;
  localparam int TAP_FRACTION = 6;
  localparam int CORRECTION_BITS = 8;
  localparam int ERROR_BITS = 9;
  localparam int PATTERN_BITS = 10;
  localparam int MEAN_BITS = 24;
  localparam int MEAN_FRACTION = 15;
  localparam int HITS_BITS = 16;
  localparam int STEP_BITS = 4;
  localparam int COUNTER_BITS = 24;

  // register bus
  localparam int REG_ADDRESS_BITS = 8;
  localparam int REG_DATA_BITS = 24;

  // reset sweep length in cycles
  localparam int SWEEP_CYCLES = 128;

endpackage
