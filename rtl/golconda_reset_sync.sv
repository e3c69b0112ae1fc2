// Reset synchronizer
module golconda_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n
);

  logic stage_first;
  logic stage_second;

  // Sample assertion and release alike, so that every register of the
  // domain sees the reset change on one timed edge.
  always_ff @(posedge clk) begin
    stage_first <= reset_pin_n;
    stage_second <= stage_first;
  end

  // Hold the reset from its pin in test mode
  assign reset_n = test_mode ? reset_pin_n : stage_second;

endmodule
