// Correlator bank testbench
module tb_bank;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic abort = 1'b0;

  always #4 clk = !clk;

  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic cmd_channel = 1'b0;
  logic [1:0] cmd_slot = 2'd0;
  logic [10:0] cmd_offset = '0;
  logic [11:0] cmd_count = '0;
  logic cmd_rescore = 1'b0;
  logic [4:0] cmd_bin = '0;
  logic [4:0] metric_shift = '0;
  logic cor_req;
  logic cor_channel;
  logic [9:0] cor_word;
  logic cor_ready;
  logic cor_rvalid;
  logic [63:0] cor_rdata;
  logic metric_write;
  logic scan_done;
  logic [21:0] window_sum;
  logic res_valid;
  logic [10:0] res_offset;
  logic [4:0] res_bin;
  logic signed [15:0] res_i;
  logic signed [15:0] res_q;
  logic [31:0] res_power;
  logic mr_req = 1'b0;
  logic mr_channel = 1'b0;
  logic [8:0] mr_addr = '0;
  logic mr_ready;
  logic mr_rvalid;
  logic [63:0] mr_rdata;
  logic busy;

  golconda_correlator u_bank (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .abort       (abort),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_channel (cmd_channel),
    .cmd_slot    (cmd_slot),
    .cmd_offset  (cmd_offset),
    .cmd_count   (cmd_count),
    .cmd_rescore (cmd_rescore),
    .cmd_bin     (cmd_bin),
    .cor_req     (cor_req),
    .cor_channel (cor_channel),
    .cor_word    (cor_word),
    .cor_ready   (cor_ready),
    .cor_rvalid  (cor_rvalid),
    .cor_rdata   (cor_rdata),
    .metric_shift(metric_shift),
    .metric_write(metric_write),
    .scan_done   (scan_done),
    .window_sum  (window_sum),
    .res_valid   (res_valid),
    .res_offset  (res_offset),
    .res_bin     (res_bin),
    .res_i       (res_i),
    .res_q       (res_q),
    .res_power   (res_power),
    .mr_req      (mr_req),
    .mr_channel  (mr_channel),
    .mr_addr     (mr_addr),
    .mr_ready    (mr_ready),
    .mr_rvalid   (mr_rvalid),
    .mr_rdata    (mr_rdata),
    .busy        (busy)
  );

  // slot buffer stand-in: fixed latency, ready drops from a random sequence
  logic [63:0] ring0 [1024];
  logic [63:0] ring1 [1024];
  logic [31:0] random_state = 32'h1234_5678;
  logic drop_ready = 1'b0;
  logic [3:0] read_pipe = '0;
  logic [10:0] read_address [4];

  assign cor_ready = !(drop_ready && random_state[2:0] == 3'd0);

  always_ff @(posedge clk) begin
    random_state <= {random_state[30:0], random_state[31] ^ random_state[21] ^ random_state[1] ^ random_state[0]};
    read_pipe <= {read_pipe[2:0], cor_req && cor_ready};
    read_address[0] <= {cor_channel, cor_word};
    for (int stage = 1; stage < 4; stage++) begin
      read_address[stage] <= read_address[stage-1];
    end
    cor_rvalid <= read_pipe[2];
    cor_rdata <= read_address[2][10] ? ring1[read_address[2][9:0]] : ring0[read_address[2][9:0]];
  end

  // metric write spacing
  longint cycle = 0;
  longint first_write = -1;
  longint last_write = -1;
  longint longest_gap = 0;
  int writes = 0;
  int failures = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (metric_write) begin
      if (last_write >= 0 && cycle - last_write > longest_gap) begin
        longest_gap <= cycle - last_write;
      end
      if (first_write < 0) begin
        first_write <= cycle;
      end
      last_write <= cycle;
      writes <= writes + 1;
    end
  end

  // spacing of transforms, from the first output of each
  longint last_transform = -1;
  longint shortest_gap = 0;

  always_ff @(posedge clk) begin
    if (u_bank.fft_valid && u_bank.fft_first) begin
      if (last_transform >= 0 && (shortest_gap == 0 || cycle - last_transform < shortest_gap)) begin
        shortest_gap <= cycle - last_transform;
      end
      last_transform <= cycle;
    end
  end

  task automatic read_metric(input logic channel, input logic [8:0] address, output logic [63:0] data);
    @(negedge clk);
    mr_req = 1'b1;
    mr_channel = channel;
    mr_addr = address;
    while (!mr_ready) @(negedge clk);
    @(negedge clk);
    mr_req = 1'b0;
    while (!mr_rvalid) @(negedge clk);
    data = mr_rdata;
  endtask

  task automatic issue(input int channel, input int slot, input int offset, input int count, input int rescore,
                       input int bin_number, input int shift);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_channel = channel[0];
    cmd_slot = slot[1:0];
    cmd_offset = offset[10:0];
    cmd_count = count[11:0];
    cmd_rescore = rescore[0];
    cmd_bin = bin_number[4:0];
    metric_shift = shift[4:0];
    while (!cmd_ready) @(negedge clk);
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  int commands;
  int expected;
  int channel, slot, offset, count, rescore, bin_number, shift;
  logic [63:0] word;
  logic [63:0] expected_word;
  logic [21:0] expected_sum;
  logic [10:0] expected_offset;
  logic [4:0] expected_bin;
  logic [15:0] expected_i;
  logic [15:0] expected_q;
  logic [31:0] expected_power;
  int command_index = 0;
  logic [63:0] last_words [512];
  logic [21:0] last_sum;
  int last_command [7];

  initial begin
    $readmemh("ring0.hex", ring0);
    $readmemh("ring1.hex", ring1);
    commands = $fopen("commands.hex", "r");
    expected = $fopen("expected.hex", "r");
    if (commands == 0 || expected == 0) begin
      $fatal(1, "vector files missing");
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    while ($fscanf(commands, "%h %h %h %h %h %h %h", channel, slot, offset, count, rescore, bin_number, shift) == 7) begin
      // the first scan runs with ready always high to measure throughput
      drop_ready = command_index != 0;
      writes = 0;
      first_write = -1;
      last_write = -1;
      longest_gap = 0;
      last_transform = -1;
      shortest_gap = 0;
      $display("command %0d: channel %0d slot %0d offset %0d count %0d %s", command_index, channel, slot, offset, count,
               rescore ? "rescore" : "scan");
      issue(channel, slot, offset, count, rescore, bin_number, shift);
      if (rescore != 0) begin
        for (int result = 0; result < 3 * count; result++) begin
          do @(negedge clk); while (!res_valid);
          void'($fscanf(expected, "%h %h %h %h %h", expected_offset, expected_bin, expected_i, expected_q, expected_power));
          if (res_offset !== expected_offset || res_bin !== expected_bin || res_i !== expected_i
              || res_q !== expected_q || res_power !== expected_power) begin
            $display("  result %0d: got %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d", result, res_offset, res_bin,
                     res_i, res_q, res_power, expected_offset, expected_bin, signed'(expected_i), signed'(expected_q),
                     expected_power);
            failures++;
          end
        end
        do @(negedge clk); while (busy);
      end else begin
        do @(negedge clk); while (!scan_done);
        void'($fscanf(expected, "%h", expected_sum));
        last_sum = expected_sum;
        last_command = '{channel, slot, offset, count, rescore, bin_number, shift};
        if (window_sum !== expected_sum || writes != count) begin
          $display("  window sum %0d (expected %0d), %0d metric writes", window_sum, expected_sum, writes);
          failures++;
        end
        if (command_index == 0) begin
          $display("FIGURE cycles_per_offset %0.2f (longest gap %0d over %0d offsets)",
                   real'(last_write - first_write) / real'(writes - 1), longest_gap, writes);
          if (longest_gap > 40) begin
            failures++;
          end
        end
        do @(negedge clk); while (busy);
        for (int address = 0; address < 512; address++) begin
          read_metric(channel[0], address[8:0], word);
          void'($fscanf(expected, "%h", expected_word));
          last_words[address] = expected_word;
          if (word !== expected_word) begin
            if (failures < 20) begin
              $display("  word %0d: got %016x, expected %016x", address, word, expected_word);
            end
            failures++;
          end
        end
      end
      if (shortest_gap > 0) begin
        $display("  checked, %0d mismatches so far, transforms at least %0d cycles apart", failures, shortest_gap);
      end else begin
        $display("  checked, %0d mismatches so far", failures);
      end
      command_index++;
    end

    // abort in the middle of a scan, then score again from a clean state
    issue(0, 1, 0, 40, 0, 0, 9);
    repeat (300) @(negedge clk);
    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
    @(negedge clk);
    if (busy) begin
      $display("  busy after abort");
      failures++;
    end

    // the last scan again after the abort
    issue(last_command[0], last_command[1], last_command[2], last_command[3], 0, 0, last_command[6]);
    do @(negedge clk); while (!scan_done);
    if (window_sum !== last_sum) begin
      $display("  window sum %0d after the abort, expected %0d", window_sum, last_sum);
      failures++;
    end
    do @(negedge clk); while (busy);
    for (int address = 0; address < 512; address++) begin
      read_metric(last_command[0][0], address[8:0], word);
      if (word !== last_words[address]) begin
        failures++;
      end
    end
    $display("abort checked, %0d mismatches so far", failures);

    if (failures == 0) begin
      $display("PASS bank");
    end else begin
      $display("FAIL bank: %0d mismatches", failures);
    end
    $finish;
  end

endmodule
