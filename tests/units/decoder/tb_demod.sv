// Demodulator and detector testbench
module tb_demod;

  localparam int MAX_CASES = 64;
  localparam int RING_WORDS = 2048;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic abort = 1'b0;
  logic start = 1'b0;
  logic channel;
  logic [1:0] slot;
  logic [10:0] par_offset;
  logic [1:0] par_frac;
  logic signed [15:0] par_freq;
  logic [15:0] par_phase;
  logic dem_req;
  logic dem_channel;
  logic [9:0] dem_word;
  logic dem_ready;
  logic dem_rvalid;
  logic [63:0] dem_rdata;
  logic lvl_valid;
  logic lvl_value;
  logic lvl_last;

  always #5 clk = !clk;

  golconda_demod dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(1'b0),
    .abort      (abort),
    .start      (start),
    .channel    (channel),
    .slot       (slot),
    .par_offset (par_offset),
    .par_frac   (par_frac),
    .par_freq   (par_freq),
    .par_phase  (par_phase),
    .dem_req    (dem_req),
    .dem_channel(dem_channel),
    .dem_word   (dem_word),
    .dem_ready  (dem_ready),
    .dem_rvalid (dem_rvalid),
    .dem_rdata  (dem_rdata),
    .lvl_valid  (lvl_valid),
    .lvl_value  (lvl_value),
    .lvl_last   (lvl_last)
  );

  // slot buffer stand-in: ready drops by a pseudo-random pattern, data three edges after acceptance
  logic [63:0] ring [RING_WORDS];
  logic [63:0] pipe_data [4];
  logic [3:0] pipe_valid;
  logic [15:0] lfsr;
  logic ready_drops;

  assign dem_ready = ready_drops ? lfsr[0] | lfsr[3] : 1'b1;
  assign dem_rvalid = pipe_valid[3];
  assign dem_rdata = pipe_data[3];

  always @(posedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    pipe_valid <= rst_n ? {pipe_valid[2:0], dem_req && dem_ready} : 4'b0000;
    pipe_data[0] <= ring[{dem_channel, dem_word}];
    pipe_data[1] <= pipe_data[0];
    pipe_data[2] <= pipe_data[1];
    pipe_data[3] <= pipe_data[2];
  end

  // cases
  logic [63:0] ring_file [MAX_CASES * RING_WORDS];
  logic [3:0] case_channel [MAX_CASES];
  logic [3:0] case_slot [MAX_CASES];
  logic [11:0] case_offset [MAX_CASES];
  logic [3:0] case_frac [MAX_CASES];
  logic [15:0] case_freq [MAX_CASES];
  logic [15:0] case_phase [MAX_CASES];
  logic [255:0] case_levels [MAX_CASES];

  logic [111:0] branch_file [MAX_CASES * 256];
  logic [255:0] received;
  int step_count;
  int branch_errors;
  int current;
  bit just_reset = 1'b0;
  int level_count;
  int last_count;
  int errors;
  int cases;
  int cycles;

  // branch inputs of every data step against the model
  always @(posedge clk) begin
    if (dut.step_valid && step_count < 256) begin
      if ({dut.branch_real, dut.branch_imaginary} != branch_file[current * 256 + step_count]) begin
        if (branch_errors < 4) begin
          $display("case %0d: step %0d branch inputs %h, model %h", current, step_count,
                   {dut.branch_real, dut.branch_imaginary}, branch_file[current * 256 + step_count]);
        end
        branch_errors <= branch_errors + 1;
      end
      step_count <= step_count + 1;
    end
  end

  always @(posedge clk) begin
    if (lvl_valid) begin
      received[level_count] <= lvl_value;
      level_count <= level_count + 1;
      if (lvl_last) begin
        last_count <= last_count + 1;
      end
    end
  end

  task automatic run_case(input int index, input bit drops, input bit cut, input bit reset_cut);
    for (int w = 0; w < RING_WORDS; w++) begin
      ring[w] = ring_file[index * RING_WORDS + w];
    end
    ready_drops = drops;
    if (!just_reset) begin
      @(negedge clk);
    end
    just_reset = 1'b0;
    channel = case_channel[index][0];
    slot = case_slot[index][1:0];
    par_offset = case_offset[index][10:0];
    par_frac = case_frac[index][1:0];
    par_freq = case_freq[index];
    par_phase = case_phase[index];
    level_count = 0;
    last_count = 0;
    step_count = 0;
    branch_errors = 0;
    current = index;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 0;
    if (cut) begin
      repeat (300) @(negedge clk);
      abort = 1'b1;
      @(negedge clk);
      abort = 1'b0;
      $display("case %0d: aborted after 300 cycles", index);
      return;
    end
    if (reset_cut) begin
      repeat (500) @(negedge clk);
      rst_n = 1'b0;
      repeat (2) @(negedge clk);
      if (lvl_valid || dem_req) begin
        $display("case %0d: FAIL active in reset", index);
        errors++;
      end
      rst_n = 1'b1;
      just_reset = 1'b1;
      $display("case %0d: reset after 500 cycles", index);
      return;
    end
    while (last_count == 0 && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    repeat (20) @(negedge clk);
    if (branch_errors != 0) begin
      $display("case %0d: FAIL %0d steps with branch inputs unlike the model", index, branch_errors);
      errors++;
    end else if (step_count != 256) begin
      $display("case %0d: FAIL %0d data steps", index, step_count);
      errors++;
    end else if (level_count != 256 || last_count != 1) begin
      $display("case %0d: FAIL %0d levels, %0d last", index, level_count, last_count);
      errors++;
    end else if (received != case_levels[index]) begin
      $display("case %0d: FAIL levels differ from the model", index);
      for (int k = 0; k < 256; k++) begin
        if (received[k] != case_levels[index][k]) begin
          $display("  level %0d: got %0d, model %0d", k, received[k], case_levels[index][k]);
        end
      end
      errors++;
    end else begin
      $display("case %0d: 256 levels match the model, %0d cycles, ready drops %0d", index, cycles, drops);
    end
  endtask

  initial begin
    int file;
    int count;
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/demod_ring.hex"}, ring_file);
    $readmemh({folder, "/demod_branch.hex"}, branch_file);
    file = $fopen({folder, "/demod_case.hex"}, "r");
    cases = 0;
    while (cases < MAX_CASES) begin
      count = $fscanf(file, "%h %h %h %h %h %h %h\n", case_channel[cases], case_slot[cases], case_offset[cases],
                      case_frac[cases], case_freq[cases], case_phase[cases], case_levels[cases]);
      if (count != 7) begin
        break;
      end
      cases++;
    end
    $fclose(file);
    $display("loaded %0d demodulator cases", cases);
    errors = 0;
    lfsr = 16'hACE1;
    pipe_valid = '0;
    ready_drops = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int index = 0; index < cases; index++) begin
      run_case(index, index % 2 == 1, 1'b0, 1'b0);
    end
    run_case(0, 1'b1, 1'b1, 1'b0);
    run_case(1, 1'b1, 1'b0, 1'b0);
    run_case(2, 1'b1, 1'b0, 1'b1);
    run_case(3, 1'b0, 1'b0, 1'b0);
    if (errors == 0 && cases > 0) begin
      $display("PASS tb_demod: %0d cases", cases + 2);
    end else begin
      $display("FAIL tb_demod: %0d of %0d cases wrong", errors, cases + 2);
    end
    $finish;
  end

endmodule
