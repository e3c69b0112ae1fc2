// Slot macro tap
module golconda_ring_tap #(
  parameter int ADDR_WIDTH = 9,
  parameter int DATA_WIDTH = 64
) (
  input logic [DATA_WIDTH-1:0] memory [0:(1 << ADDR_WIDTH) - 1]
);

  import golconda_bench_pkg::*;

  // Find the slot macro from the instance path, as every SRAM model gets a tap
  int macro = -1;
  string slot_names [SLOT_MACROS] = '{"u_slot_ch0_even", "u_slot_ch0_odd", "u_slot_ch1_even", "u_slot_ch1_odd"};

  function automatic bit contains(input string text, input string part);
    for (int k = 0; k + part.len() <= text.len(); k++)
      if (text.substr(k, k + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    for (int m = 0; m < SLOT_MACROS; m++)
      if (contains(path, slot_names[m]) && ADDR_WIDTH == 9 && DATA_WIDTH == 64)
        macro = m;
    if (macro >= 0)
      ring_taps++;
  end

  // Copy the macro on every request
  // Wait on the count rather than on an event control, which missed changes made by another module.
  int served = 0;

  always begin
    wait (macro >= 0 && ring_requests != served);
    served = ring_requests;
    for (int address = 0; address < MACRO_WORDS; address++)
      ring_words[macro][address] = memory[address];
    ring_copies++;
  end

endmodule
