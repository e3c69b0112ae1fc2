// Register counters and their crossing
module tb_regs_reset;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;

  // Both clocks rise together on every second clk edge
  initial begin
    #5;
    forever begin
      clk = 1'b1;
      #5;
      clk = 1'b0;
      #5;
    end
  end

  initial begin
    #5;
    forever begin
      axil_clk = 1'b1;
      #10;
      axil_clk = 1'b0;
      #10;
    end
  end

  // Core stand-in, counting as the sequencer does
  logic       core_pin_n = 1'b0;
  logic       core_rst_n = 1'b0;
  logic [4:0] pulses = '0;
  logic       pick = 1'b0;
  logic [6:0] candidate_count = '0;
  logic [1:0] counts [5];
  logic [7:0] candidates_total;

  always_ff @(posedge clk) begin
    core_rst_n <= core_pin_n;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int n = 0; n < 5; n++) counts[n] <= '0;
      candidates_total <= '0;
    end else begin
      for (int n = 0; n < 5; n++) begin
        if (pulses[n]) counts[n] <= counts[n] + 2'd1;
      end
      if (pick) candidates_total <= candidates_total + {1'b0, candidate_count};
    end
  end

  logic axil_rst_n = 1'b0;
  logic [11:0] araddr = '0;
  logic arvalid = 1'b0;
  logic rready = 1'b1;
  logic arready, rvalid;
  logic [31:0] rdata;
  logic [1:0] rresp;

  golconda_regs u_regs (
    .axil_clk(axil_clk), .axil_rst_n(axil_rst_n), .core_rst_n(core_rst_n), .test_enable(1'b0),
    .s_axil_awaddr(12'd0), .s_axil_awvalid(1'b0), .s_axil_awready(), .s_axil_wdata(32'd0), .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0), .s_axil_wready(), .s_axil_bresp(), .s_axil_bvalid(), .s_axil_bready(1'b1),
    .s_axil_araddr(araddr), .s_axil_arvalid(arvalid), .s_axil_arready(arready), .s_axil_rdata(rdata),
    .s_axil_rresp(rresp), .s_axil_rvalid(rvalid), .s_axil_rready(rready),
    .ctrl_enable(), .ctrl_max_passes(), .ctrl_threshold(), .ctrl_metric_shift(), .clear_toggle(), .skip_toggle(),
    .busy(1'b0), .slot(2'd0), .channel(1'b0), .pass(3'd0),
    .done_events(counts[0]), .abandon_events(counts[1]), .sent_events(counts[2]), .failure_events(counts[3]),
    .repeat_events(counts[4]), .candidates_total(candidates_total), .scan_cycles(24'd0)
  );

  // Record the largest step of each count from one axil_clk edge to the next
  logic [1:0] counts_before [5];
  logic [7:0] candidates_before;
  int         largest_step = 0;
  int         largest_sum = 0;

  always @(posedge axil_clk) begin
    int step;
    counts_before <= counts;
    candidates_before <= candidates_total;
    if (core_rst_n) begin
      for (int n = 0; n < 5; n++) begin
        step = int'(2'(counts[n] - counts_before[n]));
        if (step > largest_step) largest_step <= step;
      end
      step = int'(8'(candidates_total - candidates_before));
      if (step > largest_sum) largest_sum <= step;
    end
  end

  // Read one register, deciding the handshake before the edge that takes it
  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    @(negedge axil_clk);
    araddr = address;
    arvalid = 1'b1;
    while (!arready) @(negedge axil_clk);
    @(negedge axil_clk);
    arvalid = 1'b0;
    while (!rvalid) @(negedge axil_clk);
    value = rdata;
  endtask

  int      failures = 0;
  longint  expected [6] = '{default: 0};
  string   names [6] = '{"WINDOWS_DONE", "WINDOWS_ABANDONED", "MESSAGES_SENT", "CRC_FAILURES", "REPEATS", "CANDIDATES"};
  logic [31:0] value;

  // Continue from the value read after a mismatch, so that each step is judged on its own
  task automatic check_counters(string step);
    repeat (4) @(negedge axil_clk);
    for (int n = 0; n < 6; n++) begin
      read_register(12'h020 + 12'(4 * n), value);
      if (value != 32'(expected[n])) begin
        failures++;
        $display("  mismatch: %s reads %0d %s, expected %0d", names[n], value, step, expected[n]);
        expected[n] = value;
      end else begin
        $display("  %s = %0d", names[n], value);
      end
    end
  endtask

  task automatic check_equal(string what, int seen, int wanted);
    if (seen != wanted) begin
      failures++;
      $display("  mismatch: %s is %0d, expected %0d", what, seen, wanted);
    end else begin
      $display("  %s = %0d", what, seen);
    end
  endtask

  // Stop on the falling clk edge before a shared edge, or before one between two axil_clk edges
  task automatic align(bit shared);
    @(negedge clk);
    while (axil_clk == shared) @(negedge clk);
  endtask

  // Count the chosen kinds on consecutive clk edges
  task automatic count_events(logic [4:0] kinds, int edges, bit shared);
    align(shared);
    pulses = kinds;
    repeat (edges) @(negedge clk);
    pulses = '0;
    for (int n = 0; n < 5; n++) begin
      if (kinds[n]) expected[n] += edges;
    end
    repeat (6) @(negedge clk);
  endtask

  // Add one pick on each of consecutive clk edges
  task automatic count_picks(int amounts [$], bit shared);
    align(shared);
    pick = 1'b1;
    foreach (amounts[n]) begin
      candidate_count = 7'(amounts[n]);
      expected[5] += amounts[n];
      @(negedge clk);
    end
    pick = 1'b0;
    repeat (6) @(negedge clk);
  endtask

  // Hold the core in reset for six clk cycles
  task automatic reset_core(bit shared);
    align(shared);
    core_pin_n = 1'b0;
    repeat (6) @(negedge clk);
    core_pin_n = 1'b1;
    repeat (6) @(negedge clk);
  endtask

  initial begin
    $display("regs_reset: reset both domains");
    repeat (6) @(negedge clk);
    core_pin_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (8) @(negedge clk);

    $display("regs_reset: three events of every kind, picks of 3");
    repeat (3) begin
      count_events(5'b11111, 1, 1'b0);
      count_picks('{3}, 1'b0);
    end
    check_counters("before the register reset");

    // Reset the register domain alone, with the core idle
    $display("regs_reset: register reset alone");
    @(negedge axil_clk);
    axil_rst_n = 1'b0;
    repeat (2) @(negedge axil_clk);
    axil_rst_n = 1'b1;
    repeat (2) @(negedge axil_clk);
    expected = '{default: 0};
    check_counters("after a register reset");

    // The counts return to 0 here, which must add nothing
    $display("regs_reset: core reset alone between axil_clk edges, counts at %0d, candidates at %0d",
             counts[0], candidates_total);
    reset_core(1'b0);
    check_counters("after a core reset");

    $display("regs_reset: two events of every kind on consecutive clk edges");
    largest_step = 0;
    largest_sum = 0;
    count_events(5'b11111, 2, 1'b1);
    count_picks('{127, 127}, 1'b1);
    check_equal("largest event step between axil_clk edges", largest_step, 2);
    check_equal("largest candidate step between axil_clk edges", largest_sum, 254);
    check_counters("after two events on consecutive edges");

    $display("regs_reset: event counts through the wrap of 4, in steps of 1 and 2");
    count_events(5'b11111, 1, 1'b1);
    count_events(5'b11111, 2, 1'b1);
    repeat (3) count_events(5'b11111, 1, 1'b0);
    count_events(5'b11111, 2, 1'b0);
    check_counters("after the counts wrapped");

    $display("regs_reset: candidates_total through the wrap of 256");
    count_picks('{5}, 1'b0);
    count_picks('{127, 127}, 1'b1);
    count_picks('{100}, 1'b1);
    count_picks('{60, 1}, 1'b0);
    check_counters("after candidates_total wrapped");

    $display("regs_reset: core reset alone on an axil_clk edge, counts at %0d, candidates at %0d",
             counts[0], candidates_total);
    if (counts[0] == 2'd0 || candidates_total == 8'd0) begin
      failures++;
      $display("  mismatch: a count is 0 before the core reset");
    end
    reset_core(1'b1);
    check_counters("after a core reset");
    count_events(5'b11111, 1, 1'b1);
    count_picks('{7}, 1'b1);
    check_counters("after counting resumed");

    if (failures == 0) $display("PASS regs_reset");
    else $display("FAIL regs_reset: %0d mismatches", failures);
    $finish;
  end

endmodule
