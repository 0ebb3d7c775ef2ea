package rewa_pkg;

  // Latency and rates
  localparam int LATENCY = 2600;
  localparam int TONE_SPACING = 16;
  localparam int MAX_BLOCKS = 273;
  localparam int TONES_PER_BLOCK = 12;
  localparam int PARTITIONS = 8;

  // Top pipeline
  // A tone at the tone pins in cycle 0 is held by the port register of a
  // partition in column c in cycle TOP_IN_DEPTH + c. A partition output flop
  // that holds an LLR word in cycle x drives the LLR pins in cycle
  // x + TOP_OUT_DEPTH - c. The partition raises llr_valid PART_LATENCY cycles
  // after the cycle in which its port register holds the tone.
  localparam int SPINE_COLUMNS = 4;
  localparam int TOP_IN_DEPTH = 5;
  localparam int TOP_OUT_DEPTH = 5;
  localparam int PART_LATENCY = LATENCY - TOP_IN_DEPTH - TOP_OUT_DEPTH;

  // Channel port
  localparam int CH_CREDITS = 8;

  // Scan
  localparam int PART_SCAN_CHAINS = 26;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = PARTITIONS * PART_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // TAP
  localparam logic [31:0] IDCODE = 32'h1EA0_1001;

  // Register reset values
  localparam logic [15:0] ID_VALUE = 16'hEA01;
  localparam logic [15:0] NOISE_VAR_RESET = 16'h0100;
  localparam logic [15:0] REFINE_STEP_RESET = 16'h1555;
  localparam logic [15:0] LLR_SCALE_RESET = 16'h0100;

endpackage
