// Golconda-ABD shared constants
package golconda_pkg;

  // FFT parallel butterflies, set from the first synthesis
  localparam int FFT_BRANCHES = 2;

  // sample ring
  localparam int SAMPLE_W = 8;
  localparam int RING_INDEX_W = 12;
  localparam int RING_WORD_W = 10;
  localparam int SLOT_READ_LATENCY = 3;

  // window and scoring
  localparam int OFFSET_W = 11;
  localparam int WINDOW_OFFSETS = 2048;
  localparam int PSUM_W = 15;
  localparam int FFT_W = 16;
  localparam int BIN_W = 5;
  localparam int METRIC_W = 11;
  localparam int POWER_W = 32;
  localparam int SUM_W = 22;
  localparam int METRIC_READ_LATENCY = 3;

  // burst parameters
  localparam int PHASE_W = 16;
  localparam int BURST_LEVELS = 256;
  localparam int MAX_PASSES = 5;

  // message stream
  localparam int MSG_FREE_W = 6;

endpackage
