// Detector lockstep bench
`ifndef COPY_VITERBI
`define COPY_VITERBI golconda_copy_viterbi
`endif

module viterbi_lockstep_tb;
  import golconda_pkg::*;

  localparam int STEPS = 256 + 62;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic abort = 1'b0;
  logic start = 1'b0;
  logic step_valid = 1'b0;
  logic [7:0][6:0] branch_real = '0;
  logic [7:0][6:0] branch_imaginary = '0;

  logic       design_error_valid, copy_error_valid;
  logic [1:0] design_error_sign, copy_error_sign;
  logic       design_lvl_valid, copy_lvl_valid;
  logic       design_lvl_value, copy_lvl_value;
  logic       design_lvl_last, copy_lvl_last;

  always #4.255 clk = !clk;

  golconda_viterbi u_design (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .abort           (abort),
    .start           (start),
    .step_valid      (step_valid),
    .branch_real     (branch_real),
    .branch_imaginary(branch_imaginary),
    .error_valid     (design_error_valid),
    .error_sign      (design_error_sign),
    .lvl_valid       (design_lvl_valid),
    .lvl_value       (design_lvl_value),
    .lvl_last        (design_lvl_last)
  );

  `COPY_VITERBI u_copy (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .abort           (abort),
    .start           (start),
    .step_valid      (step_valid),
    .branch_real     (branch_real),
    .branch_imaginary(branch_imaginary),
    .error_valid     (copy_error_valid),
    .error_sign      (copy_error_sign),
    .lvl_valid       (copy_lvl_valid),
    .lvl_value       (copy_lvl_value),
    .lvl_last        (copy_lvl_last)
  );

  // own generator, so that runs repeat whatever the simulator's seed
  logic [31:0] state = 32'h2545f491;

  function automatic logic [31:0] draw();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // compare the ports on every falling edge
  int mismatches = 0;
  int compared = 0;
  int levels = 0;

  always @(negedge clk) begin
    compared++;
    if (design_lvl_valid) levels++;
    if ({design_error_valid, design_error_sign, design_lvl_valid, design_lvl_value, design_lvl_last}
        !== {copy_error_valid, copy_error_sign, copy_lvl_valid, copy_lvl_value, copy_lvl_last}) begin
      mismatches++;
      if (mismatches <= 5) begin
        $display("[%0t] mismatch: design error %b/%b level %b/%b/%b, copy error %b/%b level %b/%b/%b", $time,
                 design_error_valid, design_error_sign, design_lvl_valid, design_lvl_value, design_lvl_last,
                 copy_error_valid, copy_error_sign, copy_lvl_valid, copy_lvl_value, copy_lvl_last);
      end
    end
  end

  // watch the search: where the two copies pick differently and how far the compared metrics spread
  int search_differs = 0;
  int widest = 0;

  function automatic int distance(input logic [11:0] a, input logic [11:0] b);
    logic signed [11:0] difference;
    difference = a - b;
    return difference < 0 ? -int'(difference) : int'(difference);
  endfunction

  always @(negedge clk) begin
    if (u_design.scan[2:0] != '0 || u_design.scan[3]) begin
      if (u_design.wins != u_copy.wins) search_differs++;
      for (int unit = 0; unit < 4; unit++) begin
        for (int other = 0; other < 4; other++) begin
          if (distance(u_design.candidate_metric[unit], u_design.candidate_metric[other]) > widest)
            widest = distance(u_design.candidate_metric[unit], u_design.candidate_metric[other]);
        end
        if (!u_design.scan[0] && distance(u_design.candidate_metric[unit], u_design.running_metric) > widest)
          widest = distance(u_design.candidate_metric[unit], u_design.running_metric);
      end
    end
  end

  // draw one branch value for the burst's mode
  function automatic logic [6:0] value(input int mode);
    logic [31:0] bits;
    bits = draw();
    case (mode)
      0: return bits[6:0];
      1: return bits[0] ? 7'h3f : (bits[1] ? 7'h41 : 7'h40);
      2: return 7'(int'(bits[1:0]) - 1);
      default: return bits[2] ? 7'h3f : 7'(bits[6:0]);
    endcase
  endfunction

  task automatic step(input int mode);
    for (int pattern = 0; pattern < 8; pattern++) begin
      branch_real[pattern] = value(mode);
      branch_imaginary[pattern] = value(mode);
    end
    step_valid = 1'b1;
    @(posedge clk);
    #1 step_valid = 1'b0;
  endtask

  // run one burst, cut short now and then by an abort or a new start
  task automatic burst(input int mode);
    int cut;
    int gap;
    cut = (draw() % 8 == 0) ? int'(draw() % STEPS) : STEPS;
    start = 1'b1;
    @(posedge clk);
    #1 start = 1'b0;
    for (int index = 0; index < STEPS; index++) begin
      if (index == cut) begin
        if (draw() % 2 == 0) begin
          abort = 1'b1;
          @(posedge clk);
          #1 abort = 1'b0;
        end
        return;
      end
      step(mode);
      gap = (draw() % 4 == 0) ? 3 + int'(draw() % 5) : 3;
      repeat (gap) @(posedge clk);
      #1;
    end
    repeat (8) @(posedge clk);
    #1;
  endtask

  int bursts = 400;

  initial begin
    void'($value$plusargs("bursts=%d", bursts));
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    for (int mode = 0; mode < 4; mode++) begin
      $display("mode %0d: %0d bursts", mode, bursts);
      for (int index = 0; index < bursts; index++) burst(mode);
    end
    $display("%0d cycles compared, %0d levels, search differs in %0d cycles, widest spread %0d",
             compared, levels, search_differs, widest);
    if (widest >= 1024) begin
      $display("LOCKSTEP FAIL metrics spread by %0d, beyond what the modulo compare orders", widest);
      $fatal(1);
    end
    if (mismatches != 0) begin
      $display("LOCKSTEP FAIL %0d cycles differ at the ports", mismatches);
      $fatal(1);
    end
    $display("LOCKSTEP PASS");
    $finish;
  end

endmodule
