// Fit testbench
module tb_fit;

  localparam int MAX_CASES = 64;
  localparam int SPAN = 13;
  localparam int TABLE_ROWS = SPAN * 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic abort = 1'b0;
  logic start = 1'b0;
  logic cand_req;
  logic cand_valid = 1'b0;
  logic cand_found = 1'b0;
  logic [10:0] cand_offset;
  logic [4:0] cand_bin;
  logic [10:0] cand_metric;
  logic fcmd_valid;
  logic fcmd_ready;
  logic [10:0] fcmd_offset;
  logic [11:0] fcmd_count;
  logic [4:0] fcmd_bin;
  logic res_valid = 1'b0;
  logic [10:0] res_offset;
  logic [4:0] res_bin;
  logic signed [15:0] res_i;
  logic signed [15:0] res_q;
  logic [31:0] res_power;
  logic empty;
  logic par_valid;
  logic [10:0] par_offset;
  logic [1:0] par_frac;
  logic signed [15:0] par_freq;
  logic [15:0] par_phase;
  logic [10:0] par_metric;

  always #5 clk = !clk;

  golconda_fit dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(1'b0),
    .abort      (abort),
    .start      (start),
    .channel    (1'b0),
    .slot       (2'd0),
    .cand_req   (cand_req),
    .cand_valid (cand_valid),
    .cand_found (cand_found),
    .cand_offset(cand_offset),
    .cand_bin   (cand_bin),
    .cand_metric(cand_metric),
    .fcmd_valid (fcmd_valid),
    .fcmd_ready (fcmd_ready),
    .fcmd_offset(fcmd_offset),
    .fcmd_count (fcmd_count),
    .fcmd_bin   (fcmd_bin),
    .res_valid  (res_valid),
    .res_offset (res_offset),
    .res_bin    (res_bin),
    .res_i      (res_i),
    .res_q      (res_q),
    .res_power  (res_power),
    .empty      (empty),
    .par_valid  (par_valid),
    .par_offset (par_offset),
    .par_frac   (par_frac),
    .par_freq   (par_freq),
    .par_phase  (par_phase),
    .par_metric (par_metric)
  );

  logic [63:0] table_file [MAX_CASES * TABLE_ROWS];
  logic [3:0] case_found [MAX_CASES];
  logic [11:0] case_offset [MAX_CASES];
  logic [7:0] case_bin [MAX_CASES];
  logic [11:0] case_metric [MAX_CASES];
  logic [15:0] case_base [MAX_CASES];
  logic [11:0] expect_offset [MAX_CASES];
  logic [3:0] expect_frac [MAX_CASES];
  logic [15:0] expect_freq [MAX_CASES];
  logic [15:0] expect_phase [MAX_CASES];
  logic [3:0] expect_commands [MAX_CASES];

  int current;
  int generation;
  int commands;
  int errors;
  int cases;
  int cycles;
  logic [15:0] lfsr = 16'h1D0F;

  always @(posedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
  end

  logic bank_busy = 1'b0;

  assign fcmd_ready = (lfsr[1] | lfsr[4]) && !bank_busy;

  // peak picker stand-in
  initial begin
    forever begin
      @(posedge clk);
      if (cand_req) begin
        repeat (3) @(posedge clk);
        #1;
        cand_valid = 1'b1;
        cand_found = case_found[current][0];
        cand_offset = case_offset[current][10:0];
        cand_bin = case_bin[current][4:0];
        cand_metric = case_metric[current][10:0];
        @(posedge clk);
        #1;
        cand_valid = 1'b0;
      end
    end
  end

  // bank stand-in: three results per offset, a few cycles apart
  initial begin
    int row;
    logic [63:0] entry;
    logic [10:0] first;
    logic [4:0] centre;
    int command_generation;
    forever begin
      @(posedge clk);
      if (fcmd_valid && fcmd_ready) begin
        first = fcmd_offset;
        centre = fcmd_bin;
        command_generation = generation;
        #1;
        bank_busy = 1'b1;
        commands++;
        if (fcmd_count != 12'd3) begin
          $display("case %0d: FAIL rescore count %0d", current, fcmd_count);
          errors++;
        end
        for (int k = 0; k < 3; k++) begin
          for (int d = -1; d <= 1; d++) begin
            repeat (12) @(posedge clk);
            if (generation != command_generation) begin
              break;
            end
            #1;
            row = (int'(first) + k - int'($signed(case_base[current][12:0]))) * 32 + int'(5'(centre + 5'(d)));
            entry = table_file[current * TABLE_ROWS + row];
            res_valid = 1'b1;
            res_offset = first + 11'(k);
            res_bin = centre + 5'(d);
            res_i = entry[63:48];
            res_q = entry[47:32];
            res_power = entry[31:0];
            @(posedge clk);
            #1;
            res_valid = 1'b0;
          end
          if (generation != command_generation) begin
            break;
          end
        end
        #1;
        bank_busy = 1'b0;
      end
    end
  end

  task automatic run_case(input int index, input bit aborted, input bit reset_cut);
    logic done;
    current = index;
    commands = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (reset_cut) begin
      repeat (60) @(negedge clk);
      rst_n = 1'b0;
      generation++;
      repeat (2) @(negedge clk);
      if (par_valid || empty || fcmd_valid || cand_req) begin
        $display("case %0d: FAIL active in reset", index);
        errors++;
      end
      rst_n = 1'b1;
      $display("case %0d: reset in the rescoring", index);
      return;
    end
    if (aborted) begin
      repeat (60) @(negedge clk);
      abort = 1'b1;
      generation++;
      @(negedge clk);
      abort = 1'b0;
      repeat (20) @(negedge clk);
      if (par_valid || empty || fcmd_valid) begin
        $display("case %0d: FAIL busy after abort", index);
        errors++;
      end else begin
        $display("case %0d: aborted in the rescoring, idle", index);
      end
      return;
    end
    cycles = 0;
    done = 1'b0;
    while (!done && cycles < 5000) begin
      @(posedge clk);
      #1;
      cycles++;
      if (par_valid || empty) begin
        done = 1'b1;
      end
    end
    if (case_found[index][0] == 1'b0) begin
      if (empty && !par_valid) begin
        $display("case %0d: no candidate, empty pulse", index);
      end else begin
        $display("case %0d: FAIL no empty pulse", index);
        errors++;
      end
    end else if (!par_valid) begin
      $display("case %0d: FAIL no parameters after %0d cycles", index, cycles);
      errors++;
    end else if (par_offset != expect_offset[index][10:0] || par_frac != expect_frac[index][1:0]
                 || par_freq != expect_freq[index] || par_phase != expect_phase[index]
                 || par_metric != case_metric[index][10:0] || commands != int'(expect_commands[index])) begin
      $display("case %0d: FAIL got offset %0d frac %0d freq %0d phase %0d metric %0d commands %0d", index,
               par_offset, par_frac, par_freq, par_phase, par_metric, commands);
      $display("  model offset %0d frac %0d freq %0d phase %0d commands %0d", expect_offset[index], expect_frac[index],
               $signed(expect_freq[index]), expect_phase[index], expect_commands[index]);
      errors++;
    end else begin
      $display("case %0d: parameters match the model, %0d rescore commands, %0d cycles", index, commands, cycles);
    end
    repeat (2) @(negedge clk);
  endtask

  initial begin
    int file;
    int count;
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    file = $fopen({folder, "/fit_table.hex"}, "r");
    for (int k = 0; k < MAX_CASES * TABLE_ROWS; k++) begin
      logic [15:0] i;
      logic [15:0] q;
      logic [31:0] power;
      count = $fscanf(file, "%h %h %h\n", i, q, power);
      if (count != 3) begin
        break;
      end
      table_file[k] = {i, q, power};
    end
    $fclose(file);
    file = $fopen({folder, "/fit_case.hex"}, "r");
    cases = 0;
    while (cases < MAX_CASES) begin
      count = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h\n", case_found[cases], case_offset[cases], case_bin[cases],
                      case_metric[cases], case_base[cases], expect_offset[cases], expect_frac[cases],
                      expect_freq[cases], expect_phase[cases], expect_commands[cases]);
      if (count != 10) begin
        break;
      end
      cases++;
    end
    $fclose(file);
    $display("loaded %0d fit cases", cases);
    errors = 0;
    generation = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int index = 0; index < cases; index++) begin
      run_case(index, 1'b0, 1'b0);
    end
    run_case(0, 1'b1, 1'b0);
    run_case(0, 1'b0, 1'b0);
    run_case(1, 1'b0, 1'b1);
    run_case(1, 1'b0, 1'b0);
    if (errors == 0 && cases > 0) begin
      $display("PASS tb_fit: %0d cases", cases + 4);
    end else begin
      $display("FAIL tb_fit: %0d of %0d cases wrong", errors, cases + 4);
    end
    $finish;
  end

endmodule
