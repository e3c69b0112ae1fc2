// Bench shared state
package golconda_bench_pkg;

  localparam int SLOT_MACROS = 4;
  localparam int MACRO_WORDS = 512;

  // Ring snapshot, filled by the taps in the slot macros
  int ring_taps = 0;
  int ring_requests = 0;
  int ring_copies = 0;
  logic [63:0] ring_words [SLOT_MACROS][MACRO_WORDS];

  // Regenerator port figures
  int regen_monitors = 0;
  int regen_runs = 0;
  int regen_longest_run = 0;
  int regen_longest_levels = 0;
  int regen_slowest_write = 0;
  int regen_subtraction_holds = 0;

endpackage
