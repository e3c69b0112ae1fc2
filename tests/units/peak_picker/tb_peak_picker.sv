// Peak picker testbench
module tb_peak_picker;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic abort = 1'b0;

  always #4 clk = !clk;

  logic start = 1'b0;
  logic channel = 1'b0;
  logic [21:0] window_sum = '0;
  logic [7:0] threshold = '0;
  logic done;
  logic [6:0] candidate_count;
  logic mr_req;
  logic mr_channel;
  logic [8:0] mr_addr;
  logic mr_ready;
  logic mr_rvalid;
  logic [63:0] mr_rdata;
  logic cand_req = 1'b0;
  logic cand_valid;
  logic cand_found;
  logic [10:0] cand_offset;
  logic [4:0] cand_bin;
  logic [10:0] cand_metric;

  golconda_peak_picker u_picker (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .abort          (abort),
    .start          (start),
    .channel        (channel),
    .window_sum     (window_sum),
    .threshold      (threshold),
    .done           (done),
    .candidate_count(candidate_count),
    .mr_req         (mr_req),
    .mr_channel     (mr_channel),
    .mr_addr        (mr_addr),
    .mr_ready       (mr_ready),
    .mr_rvalid      (mr_rvalid),
    .mr_rdata       (mr_rdata),
    .cand_req       (cand_req),
    .cand_valid     (cand_valid),
    .cand_found     (cand_found),
    .cand_offset    (cand_offset),
    .cand_bin       (cand_bin),
    .cand_metric    (cand_metric)
  );

  // metric store stand-in: latency 3, ready drops from a random sequence
  logic [63:0] stores [2048];
  logic [63:0] store [512];
  logic [31:0] random_state = 32'h0bad_cafe;
  logic [2:0] read_pipe = '0;
  logic [8:0] read_address [3];
  int store_channel = 0;

  assign mr_ready = random_state[1:0] != 2'd0;

  always_ff @(posedge clk) begin
    random_state <= {random_state[30:0], random_state[31] ^ random_state[21] ^ random_state[1] ^ random_state[0]};
    read_pipe <= {read_pipe[1:0], mr_req && mr_ready};
    read_address[0] <= mr_addr;
    read_address[1] <= read_address[0];
    read_address[2] <= read_address[1];
    mr_rvalid <= read_pipe[2];
    mr_rdata <= store[read_address[2]];
    if (mr_req && mr_ready && mr_channel != store_channel[0]) begin
      $display("  read from the wrong channel");
      failures++;
    end
  end

  int cases;
  int failures = 0;
  int case_channel, case_sum, case_threshold, case_count;
  int expected_offset, expected_bin, expected_metric;

  task automatic request_candidate();
    @(negedge clk);
    cand_req = 1'b1;
    @(negedge clk);
    cand_req = 1'b0;
    while (!cand_valid) @(negedge clk);
  endtask

  initial begin
    $readmemh("stores.hex", stores);
    cases = $fopen("cases.hex", "r");
    if (cases == 0) begin
      $fatal(1, "vector files missing");
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int number = 0; $fscanf(cases, "%h %h %h %h", case_channel, case_sum, case_threshold, case_count) == 4; number++) begin
      $display("case %0d: window sum %0d, threshold %0d", number, case_sum, case_threshold);
      for (int address = 0; address < 512; address++) begin
        store[address] = stores[512 * number + address];
      end
      store_channel = case_channel;
      @(negedge clk);
      start = 1'b1;
      channel = case_channel[0];
      window_sum = case_sum[21:0];
      threshold = case_threshold[7:0];
      @(negedge clk);
      start = 1'b0;
      while (!done) @(negedge clk);
      if (candidate_count != case_count[6:0]) begin
        $display("  %0d candidates, expected %0d", candidate_count, case_count);
        failures++;
      end
      for (int taken = 0; taken < case_count; taken++) begin
        void'($fscanf(cases, "%h %h %h", expected_offset, expected_bin, expected_metric));
        request_candidate();
        if (!cand_found || cand_offset != expected_offset[10:0] || cand_bin != expected_bin[4:0]
            || cand_metric != expected_metric[10:0]) begin
          $display("  candidate %0d: found %0d offset %0d bin %0d metric %0d, expected offset %0d bin %0d metric %0d",
                   taken, cand_found, cand_offset, cand_bin, cand_metric, expected_offset, expected_bin, expected_metric);
          failures++;
        end
      end
      request_candidate();
      if (cand_found) begin
        $display("  a candidate is left over");
        failures++;
      end
      $display("  %0d candidates checked, %0d mismatches so far", case_count, failures);
    end

    // abort in the middle of a pick
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (200) @(negedge clk);
    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
    repeat (10) @(negedge clk);
    if (done) begin
      failures++;
    end
    $display("abort checked");

    if (failures == 0) begin
      $display("PASS peak_picker");
    end else begin
      $display("FAIL peak_picker: %0d mismatches", failures);
    end
    $finish;
  end

endmodule
