// Sequencer and register testbench
module tb_sequencer;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic axil_rst_pin_n = 1'b0;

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

  logic core_rst_n;
  logic axil_rst_n;

  golconda_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_pin_n(rst_pin_n),
    .test_mode  (1'b0),
    .reset_n    (core_rst_n)
  );

  golconda_reset_sync u_axil_reset_sync (
    .clk        (axil_clk),
    .reset_pin_n(axil_rst_pin_n),
    .test_mode  (1'b0),
    .reset_n    (axil_rst_n)
  );

  // Writer stand-in, as the slot buffer counts
  logic        smp_valid = 1'b0;
  logic        write_strobe;
  logic [11:0] write_index;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_strobe <= 1'b0;
      write_index <= '0;
    end else begin
      write_strobe <= smp_valid;
      if (write_strobe) begin
        write_index <= write_index + 12'd1;
      end
    end
  end

  // Sequencer and registers
  logic        ctrl_enable;
  logic [2:0]  ctrl_max_passes;
  logic [7:0]  ctrl_threshold;
  logic [4:0]  ctrl_metric_shift;
  logic        clear_toggle;
  logic        skip_toggle;
  logic        abort;
  logic        window_start;
  logic [7:0]  threshold;
  logic [4:0]  metric_shift;
  logic        channel;
  logic [1:0]  slot;
  logic [2:0]  pass;
  logic        scan_valid;
  logic        scan_ready;
  logic        bank_to_fit;
  logic        metric_write;
  logic        scan_done;
  logic        pick_start;
  logic        pick_done;
  logic [6:0]  candidate_count;
  logic        fit_start;
  logic        fit_empty;
  logic        par_valid;
  logic        frame_done;
  logic        frame_ok;
  logic        frame_new;
  logic        frame_sent;
  logic        regen_start;
  logic        regen_done;
  logic        busy;
  logic [1:0]  done_events;
  logic [1:0]  abandon_events;
  logic [1:0]  sent_events;
  logic [1:0]  failure_events;
  logic [1:0]  repeat_events;
  logic [7:0]  candidates_total;
  logic [23:0] scan_cycles;

  logic [11:0] awaddr;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;

  golconda_sequencer u_sequencer (.rst_n(core_rst_n), .*);

  golconda_regs u_regs (
    .axil_clk         (axil_clk),
    .axil_rst_n       (axil_rst_n),
    .core_rst_n       (core_rst_n),
    .test_enable      (1'b0),
    .s_axil_awaddr    (awaddr),
    .s_axil_awvalid   (awvalid),
    .s_axil_awready   (awready),
    .s_axil_wdata     (wdata),
    .s_axil_wstrb     (wstrb),
    .s_axil_wvalid    (wvalid),
    .s_axil_wready    (wready),
    .s_axil_bresp     (bresp),
    .s_axil_bvalid    (bvalid),
    .s_axil_bready    (bready),
    .s_axil_araddr    (araddr),
    .s_axil_arvalid   (arvalid),
    .s_axil_arready   (arready),
    .s_axil_rdata     (rdata),
    .s_axil_rresp     (rresp),
    .s_axil_rvalid    (rvalid),
    .s_axil_rready    (rready),
    .*
  );

  // Unit stand-ins: channel 0 has three candidates per pass, channel 1 two
  int scan_interval = 2;
  int scan_left;
  int scan_wait;
  int pick_wait;
  int fit_wait;
  int frame_wait;
  int regen_wait;
  int candidates_left;
  int candidate;
  int scans;
  int frames_new;
  int frames_failed;
  int frames_repeated;
  int window_starts;
  int aborts;
  int last_window_slot;
  int pass_log [$];
  logic late_message = 1'b0;

  function automatic int candidates_per_pass(logic which);
    return which ? 2 : 3;
  endfunction

  // Outcome 2 is new, 1 a repeat, 0 a CRC failure
  function automatic int outcome(logic which, logic [2:0] number, int index);
    if (!which) begin
      if (index == 0) return number <= 3'd2 ? 2 : 0;
      if (index == 1) return 0;
      return 1;
    end
    return index == 0 ? 2 : 0;
  endfunction

  assign scan_ready = 1'b1;

  always_ff @(posedge clk) begin
    metric_write <= 1'b0;
    scan_done <= 1'b0;
    pick_done <= 1'b0;
    fit_empty <= 1'b0;
    par_valid <= 1'b0;
    frame_done <= 1'b0;
    frame_sent <= late_message;
    regen_done <= 1'b0;
    if (!core_rst_n || abort) begin
      scan_left <= 0;
      pick_wait <= 0;
      fit_wait <= 0;
      frame_wait <= 0;
      regen_wait <= 0;
    end else begin
      if (scan_valid && scan_ready) begin
        scan_left <= 2048;
        scan_wait <= scan_interval;
        scans <= scans + 1;
        pass_log.push_back({channel, pass});
      end else if (scan_left > 0) begin
        if (scan_wait == 1) begin
          metric_write <= 1'b1;
          scan_left <= scan_left - 1;
          scan_wait <= scan_interval;
          if (scan_left == 1) begin
            scan_done <= 1'b1;
          end
        end else begin
          scan_wait <= scan_wait - 1;
        end
      end
      if (pick_start) begin
        pick_wait <= 5;
        candidates_left <= candidates_per_pass(channel);
        candidate <= 0;
      end else if (pick_wait > 0) begin
        pick_wait <= pick_wait - 1;
        if (pick_wait == 1) begin
          pick_done <= 1'b1;
          candidate_count <= 7'(candidates_per_pass(channel));
        end
      end
      if (fit_start) begin
        fit_wait <= 7;
      end else if (fit_wait > 0) begin
        fit_wait <= fit_wait - 1;
        if (fit_wait == 1) begin
          if (candidates_left == 0) begin
            fit_empty <= 1'b1;
          end else begin
            par_valid <= 1'b1;
            frame_wait <= 9;
            candidates_left <= candidates_left - 1;
          end
        end
      end
      if (frame_wait > 0) begin
        frame_wait <= frame_wait - 1;
        if (frame_wait == 1) begin
          frame_done <= 1'b1;
          frame_ok <= outcome(channel, pass, candidate) != 0;
          frame_new <= outcome(channel, pass, candidate) == 2;
          frame_sent <= outcome(channel, pass, candidate) == 2;
          candidate <= candidate + 1;
        end
      end
      if (regen_start) begin
        regen_wait <= 11;
      end else if (regen_wait > 0) begin
        regen_wait <= regen_wait - 1;
        if (regen_wait == 1) begin
          regen_done <= 1'b1;
        end
      end
    end
  end

  // Follow the sequencer's pulses
  logic abort_before = 1'b0;
  int   aborts_back_to_back = 0;

  always_ff @(posedge clk) begin
    abort_before <= abort;
    if (abort && abort_before) begin
      aborts_back_to_back <= aborts_back_to_back + 1;
    end
    if (window_start) begin
      window_starts <= window_starts + 1;
      last_window_slot <= int'(write_index[11:10]) + 1;
    end
    if (abort) begin
      aborts <= aborts + 1;
    end
    if (frame_done && frame_new) frames_new <= frames_new + 1;
    if (frame_done && !frame_ok) frames_failed <= frames_failed + 1;
    if (frame_done && frame_ok && !frame_new) frames_repeated <= frames_repeated + 1;
  end

  // Time each abort from the edge on which the writer entered a slot
  int          edges_since_entry = 100;
  int          aborts_on_time = 0;
  logic [11:0] index_previous;

  always @(posedge clk) begin
    index_previous <= write_index;
    if (write_index[9:0] == 10'd0 && write_index != index_previous) begin
      edges_since_entry <= 0;
    end else begin
      edges_since_entry <= edges_since_entry + 1;
    end
    if (abort && edges_since_entry == 0) begin
      aborts_on_time <= aborts_on_time + 1;
    end
  end

  // Every unit must see the command port given to exactly one owner
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(scan_valid && bank_to_fit));
    end
  end

  int errors = 0;

  task automatic expect_equal(string what, longint seen, longint wanted);
    if (seen != wanted) begin
      errors++;
      $display("  mismatch: %s is %0d, expected %0d", what, seen, wanted);
    end else begin
      $display("  %s = %0d", what, seen);
    end
  endtask

  // AXI4-Lite master, driving and sampling on the falling edge
  task automatic axil_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response);
    logic address_go;
    logic data_go;
    @(negedge axil_clk);
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = 4'hF;
    wvalid = 1'b1;
    while (awvalid || wvalid) begin
      address_go = awvalid && awready;
      data_go = wvalid && wready;
      @(negedge axil_clk);
      if (address_go) awvalid = 1'b0;
      if (data_go) wvalid = 1'b0;
    end
    bready = 1'b1;
    while (!bvalid) @(negedge axil_clk);
    response = bresp;
    @(negedge axil_clk);
    bready = 1'b0;
  endtask

  task automatic axil_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge axil_clk);
    araddr = address;
    arvalid = 1'b1;
    while (!arready) @(negedge axil_clk);
    @(negedge axil_clk);
    arvalid = 1'b0;
    rready = 1'b1;
    while (!rvalid) @(negedge axil_clk);
    data = rdata;
    response = rresp;
    @(negedge axil_clk);
    rready = 1'b0;
  endtask

  // Present a write now and finish it, for tests that place the handshake on a chosen edge
  task automatic axil_write_now(logic [11:0] address, logic [31:0] data, output logic [1:0] response);
    logic address_go;
    logic data_go;
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = 4'hF;
    wvalid = 1'b1;
    address_go = awready;
    data_go = wready;
    @(posedge axil_clk);
    @(negedge axil_clk);
    while (awvalid || wvalid) begin
      if (address_go) awvalid = 1'b0;
      if (data_go) wvalid = 1'b0;
      address_go = awvalid && awready;
      data_go = wvalid && wready;
      if (awvalid || wvalid) @(negedge axil_clk);
    end
    bready = 1'b1;
    while (!bvalid) @(negedge axil_clk);
    response = bresp;
    @(negedge axil_clk);
    bready = 1'b0;
  endtask

  int axil_edges_running;
  logic core_reset_before;
  logic [1:0] perform_reset_state;

  // Core reset state on the edge before a write is performed and on that edge
  always @(posedge axil_clk) begin
    core_reset_before <= !core_rst_n;
    if (u_regs.perform) begin
      perform_reset_state <= {core_reset_before, !core_rst_n};
    end
  end

  // Count axil_clk edges since the register domain left reset
  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      axil_edges_running <= 0;
    end else begin
      axil_edges_running <= axil_edges_running + 1;
    end
  end

  task automatic write_expect(string what, logic [11:0] address, logic [31:0] data, logic [1:0] wanted);
    logic [1:0] response;
    axil_write(address, data, response);
    expect_equal({what, " response"}, response, wanted);
  endtask

  task automatic read_expect(string what, logic [11:0] address, logic [31:0] wanted, logic [1:0] wanted_response);
    logic [31:0] data;
    logic [1:0] response;
    axil_read(address, data, response);
    if (data !== wanted || response !== wanted_response) begin
      errors++;
      $display("  mismatch: %s reads %h/%0d, expected %h/%0d", what, data, response, wanted, wanted_response);
    end else begin
      $display("  %s = 0x%0h", what, data);
    end
  endtask

  task automatic read_counter(string name, logic [11:0] address, longint wanted);
    read_expect(name, address, 32'(wanted), 2'b00);
  endtask

  // Stream samples: one every 'spacing' cycles
  task automatic stream(int count, int spacing);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      @(negedge clk);
      smp_valid = 1'b0;
      repeat (spacing - 1) @(negedge clk);
    end
  endtask

  task automatic wait_idle(int limit);
    int cycles = 0;
    while ((busy || window_start) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  // Stop a hung run
  initial begin
    #40000000;
    $display("FAIL sequencer: timeout");
    $finish;
  end

  logic [31:0] value;
  logic [1:0]  response;
  int          starts_before;
  int          expected_log [$];
  int          first_start_samples;
  string       counter_names [6] = '{"WINDOWS_DONE", "WINDOWS_ABANDONED", "MESSAGES_SENT", "CRC_FAILURES", "REPEATS",
                                     "CANDIDATES"};

  initial begin
    $display("sequencer: reset both domains");
    repeat (6) @(posedge clk);
    rst_pin_n = 1'b1;
    axil_rst_pin_n = 1'b1;
    repeat (8) @(posedge clk);

    $display("sequencer: register map after reset");
    read_expect("ID", 12'h000, 32'h474C4344, 2'b00);
    read_expect("CTRL", 12'h004, 32'h50, 2'b00);
    read_expect("THRESHOLD", 12'h008, 32'h50, 2'b00);
    read_expect("METRIC_SHIFT", 12'h00C, 32'h0A, 2'b00);
    read_expect("COMMAND", 12'h010, 32'h0, 2'b00);
    read_expect("STATUS", 12'h014, 32'h0, 2'b00);
    read_expect("unmapped 0x018", 12'h018, 32'h0, 2'b10);
    read_expect("unmapped 0x03C", 12'h03C, 32'h0, 2'b10);
    write_expect("write to ID", 12'h000, 32'h1, 2'b10);
    write_expect("write to unmapped", 12'h100, 32'h1, 2'b10);
    write_expect("THRESHOLD", 12'h008, 32'h123, 2'b00);
    read_expect("THRESHOLD", 12'h008, 32'h23, 2'b00);
    write_expect("METRIC_SHIFT", 12'h00C, 32'h7, 2'b00);
    write_expect("CTRL", 12'h004, 32'h01, 2'b00);
    read_expect("CTRL", 12'h004, 32'h01, 2'b00);

    // Address before data and data before address
    $display("sequencer: AW before W, W before AW");
    @(negedge axil_clk);
    awaddr = 12'h008;
    awvalid = 1'b1;
    @(negedge axil_clk);
    awvalid = 1'b0;
    repeat (3) @(negedge axil_clk);
    expect_equal("wready while the address waits", wready, 1);
    expect_equal("awready while the address waits", awready, 0);
    wdata = 32'h31;
    wstrb = 4'hF;
    wvalid = 1'b1;
    @(negedge axil_clk);
    wvalid = 1'b0;
    bready = 1'b1;
    while (!bvalid) @(negedge axil_clk);
    expect_equal("AW before W response", bresp, 0);
    @(negedge axil_clk);
    bready = 1'b0;
    read_expect("THRESHOLD after AW before W", 12'h008, 32'h31, 2'b00);
    @(negedge axil_clk);
    wdata = 32'h32;
    wvalid = 1'b1;
    @(negedge axil_clk);
    wvalid = 1'b0;
    repeat (3) @(negedge axil_clk);
    expect_equal("awready while the data waits", awready, 1);
    awaddr = 12'h008;
    awvalid = 1'b1;
    @(negedge axil_clk);
    awvalid = 1'b0;
    bready = 1'b1;
    while (!bvalid) @(negedge axil_clk);
    expect_equal("W before AW response", bresp, 0);
    @(negedge axil_clk);
    bready = 1'b0;
    read_expect("THRESHOLD after W before AW", 12'h008, 32'h32, 2'b00);

    // A read taken on the edge that performs a write returns the old value
    $display("sequencer: read and write of THRESHOLD on one edge");
    @(negedge axil_clk);
    awaddr = 12'h008;
    awvalid = 1'b1;
    wdata = 32'h23;
    wvalid = 1'b1;
    @(negedge axil_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    araddr = 12'h008;
    arvalid = 1'b1;
    @(negedge axil_clk);
    arvalid = 1'b0;
    expect_equal("bvalid on the write edge", bvalid, 1);
    expect_equal("rvalid on the write edge", rvalid, 1);
    expect_equal("read on the write edge (0x32)", rdata, 32'h32);
    bready = 1'b1;
    rready = 1'b1;
    @(negedge axil_clk);
    bready = 1'b0;
    rready = 1'b0;
    read_expect("read after the write edge", 12'h008, 32'h23, 2'b00);

    // Requests waiting through a register reset are taken on the first edges after it
    $display("sequencer: requests held through a register reset");
    @(negedge clk);
    axil_rst_pin_n = 1'b0;
    repeat (4) @(negedge axil_clk);
    expect_equal("THRESHOLD in reset", ctrl_threshold, 8'h50);
    awaddr = 12'h008;
    awvalid = 1'b1;
    wdata = 32'h23;
    wstrb = 4'hF;
    wvalid = 1'b1;
    araddr = 12'h000;
    arvalid = 1'b1;
    repeat (2) @(negedge axil_clk);
    expect_equal("ready outputs in reset", {awready, wready, arready, bvalid, rvalid}, 0);
    axil_rst_pin_n = 1'b1;
    while (!(awready && arready)) @(negedge axil_clk);
    expect_equal("register edges run before the ready outputs rise", axil_edges_running, 1);
    @(negedge axil_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    expect_equal("rvalid on the first edge after reset", rvalid, 1);
    expect_equal("read after reset", rdata, 32'h474C4344);
    expect_equal("bvalid before the write is performed", bvalid, 0);
    rready = 1'b1;
    @(negedge axil_clk);
    rready = 1'b0;
    expect_equal("bvalid on the edge after", bvalid, 1);
    expect_equal("write after reset response", bresp, 0);
    bready = 1'b1;
    @(negedge axil_clk);
    bready = 1'b0;
    read_expect("THRESHOLD written after reset", 12'h008, 32'h23, 2'b00);
    write_expect("METRIC_SHIFT", 12'h00C, 32'h7, 2'b00);
    write_expect("CTRL", 12'h004, 32'h01, 2'b00);

    // Window readiness: first window after three slots
    $display("sequencer: window ready after 3072 samples, MAX_PASSES 0 runs 5 passes");
    stream(3071, 2);
    repeat (4) @(posedge clk);
    expect_equal("window starts after 3071 samples", window_starts, 0);
    stream(1, 2);
    repeat (4) @(posedge clk);
    expect_equal("window starts after 3072 samples", window_starts, 1);
    expect_equal("first window slot", last_window_slot % 4, 0);
    expect_equal("copied threshold", threshold, 8'h23);
    expect_equal("copied metric shift", metric_shift, 5'd7);
    read_expect("STATUS busy, slot 0, channel 0, pass 1", 12'h014, 32'h22, 2'b00);
    wait_idle(400000);
    expected_log = '{0 + 1, 0 + 2, 0 + 3, 8 + 1, 8 + 2, 8 + 3, 8 + 4, 8 + 5};
    expect_equal("scans", pass_log.size(), expected_log.size());
    for (int n = 0; n < pass_log.size() && n < expected_log.size(); n++) begin
      if (pass_log[n] != expected_log[n]) begin
        errors++;
        $display("  mismatch: scan %0d ran channel %0d pass %0d", n, pass_log[n] / 8, pass_log[n] % 8);
      end
    end
    repeat (4) @(posedge axil_clk);
    read_counter("WINDOWS_DONE", 12'h020, 1);
    read_counter("WINDOWS_ABANDONED", 12'h024, 0);
    read_counter("MESSAGES_SENT", 12'h028, 7);
    read_counter("CRC_FAILURES", 12'h02C, 9);
    read_counter("REPEATS", 12'h030, 3);
    read_counter("CANDIDATES", 12'h034, 19);
    read_counter("SCAN_CYCLES", 12'h038, 2048);
    read_expect("STATUS idle", 12'h014, 32'h0, 2'b00);

    // Pass limit and settings copied at the next window
    $display("sequencer: MAX_PASSES 2 on the next window");
    pass_log.delete();
    write_expect("CTRL", 12'h004, 32'h21, 2'b00);
    scan_interval = 3;
    stream(1024, 2);
    repeat (4) @(posedge clk);
    expect_equal("second window slot", last_window_slot % 4, 1);
    wait_idle(400000);
    expected_log = '{1, 2, 9, 10};
    expect_equal("scans", pass_log.size(), expected_log.size());
    for (int n = 0; n < pass_log.size() && n < expected_log.size(); n++) begin
      if (pass_log[n] != expected_log[n]) begin
        errors++;
        $display("  mismatch: scan %0d ran channel %0d pass %0d", n, pass_log[n] / 8, pass_log[n] % 8);
      end
    end
    read_counter("WINDOWS_DONE", 12'h020, 2);
    read_counter("MESSAGES_SENT", 12'h028, 11);
    read_counter("SCAN_CYCLES", 12'h038, 3072);

    // Deadline: a slow bank against a fast stream
    $display("sequencer: window abandoned at its deadline");
    scan_interval = 40;
    starts_before = window_starts;
    stream(1024, 1);
    repeat (4) @(posedge clk);
    expect_equal("busy after the third window starts", busy, 1);
    expect_equal("third window slot", last_window_slot % 4, 2);
    stream(1024, 1);
    repeat (4) @(posedge clk);
    expect_equal("aborts", aborts, 1);
    expect_equal("aborts in the cycle after the edge after entering the slot", aborts_on_time, 1);
    expect_equal("fourth window slot", last_window_slot % 4, 3);
    read_counter("WINDOWS_ABANDONED", 12'h024, 1);
    read_expect("STATUS busy, slot 3, channel 0, pass 1", 12'h014, 32'h2E, 2'b00);

    // The framer finishes a started message after an abort, with frame_sent alone
    $display("sequencer: a message finished after the abort");
    @(negedge clk);
    late_message = 1'b1;
    @(negedge clk);
    late_message = 1'b0;
    repeat (4) @(posedge axil_clk);
    read_counter("MESSAGES_SENT", 12'h028, 12);
    read_counter("CRC_FAILURES", 12'h02C, 13);
    read_counter("REPEATS", 12'h030, 5);

    // Skip from the registers
    $display("sequencer: SKIP_WINDOW");
    write_expect("COMMAND skip", 12'h010, 32'h2, 2'b00);
    repeat (4) @(posedge clk);
    expect_equal("aborts", aborts, 2);
    expect_equal("busy after skip", busy, 0);
    read_counter("WINDOWS_ABANDONED", 12'h024, 2);
    write_expect("COMMAND skip while idle", 12'h010, 32'h2, 2'b00);
    repeat (4) @(posedge clk);
    expect_equal("aborts", aborts, 2);
    read_counter("WINDOWS_ABANDONED", 12'h024, 2);

    // Deadline abandon and SKIP_WINDOW abandon on consecutive clk edges
    $display("sequencer: SKIP_WINDOW in the settling cycle after a deadline");
    stream(1024, 1);
    repeat (4) @(posedge clk);
    expect_equal("busy before the deadline", busy, 1);
    stream(1023, 1);

    // Present the skip now and the last sample of the slot on the next falling clk edge.
    // The write is then performed on the edge of window_start, so the skip acts one clk edge later.
    @(negedge axil_clk);
    fork
      axil_write_now(12'h010, 32'h2, response);
      stream(1, 1);
    join
    repeat (4) @(posedge clk);
    expect_equal("COMMAND skip response", response, 0);
    expect_equal("aborts on consecutive edges", aborts_back_to_back, 1);
    expect_equal("aborts", aborts, 4);
    expect_equal("busy after skip", busy, 0);
    read_counter("WINDOWS_ABANDONED", 12'h024, 4);

    // Clear counters
    $display("sequencer: CLEAR_COUNTERS");
    write_expect("COMMAND clear", 12'h010, 32'h1, 2'b00);
    read_counter("WINDOWS_DONE", 12'h020, 0);
    read_counter("MESSAGES_SENT", 12'h028, 0);
    read_counter("SCAN_CYCLES", 12'h038, 0);

    // Core reset alone in mid-window
    $display("sequencer: core reset alone in mid-window");
    write_expect("CTRL", 12'h004, 32'h51, 2'b00);
    stream(1024, 1);
    repeat (20) @(posedge clk);
    expect_equal("busy before core reset", busy, 1);
    write_expect("COMMAND clear before reset", 12'h010, 32'h1, 2'b00);

    // Pin low sampled on the next two clk edges, so the core is in reset from the
    // second axil_clk edge on, where this write is performed
    @(posedge axil_clk);
    @(negedge clk);
    rst_pin_n = 1'b0;
    axil_write_now(12'h010, 32'h2, response);
    expect_equal("COMMAND on the first edge of a core reset", response, 2);
    expect_equal("core reset before and on that edge", perform_reset_state, 2'b01);
    write_expect("COMMAND during core reset", 12'h010, 32'h2, 2'b10);
    read_expect("STATUS in core reset", 12'h014, 32'h1, 2'b00);
    read_expect("CTRL kept", 12'h004, 32'h51, 2'b00);
    for (int n = 0; n < 6; n++) begin
      read_counter({counter_names[n], " in core reset"}, 12'h020 + 12'(4 * n), 0);
    end
    @(posedge axil_clk);
    @(negedge clk);
    rst_pin_n = 1'b1;
    axil_write_now(12'h010, 32'h2, response);
    expect_equal("COMMAND on the first edge after a core reset", response, 0);
    expect_equal("core reset before and on that edge", perform_reset_state, 2'b10);
    expect_equal("write index after core reset", write_index, 0);
    read_expect("STATUS after core reset", 12'h014, 32'h0, 2'b00);
    for (int n = 0; n < 6; n++) begin
      read_counter({counter_names[n], " after core reset"}, 12'h020 + 12'(4 * n), 0);
    end
    write_expect("COMMAND after core reset", 12'h010, 32'h2, 2'b00);
    repeat (4) @(posedge clk);
    expect_equal("busy", busy, 0);

    // Register reset alone in mid-window
    $display("sequencer: register reset alone in mid-window");
    scan_interval = 2;
    aborts = 0;
    window_starts = 0;
    stream(3072, 2);
    repeat (20) @(posedge clk);
    expect_equal("window after core reset", window_starts, 1);
    expect_equal("busy before register reset", busy, 1);
    axil_rst_pin_n <= 1'b0;
    repeat (3) @(posedge axil_clk);
    axil_rst_pin_n <= 1'b1;
    repeat (4) @(posedge axil_clk);
    expect_equal("busy through register reset", busy, 1);
    read_expect("CTRL after register reset", 12'h004, 32'h50, 2'b00);
    wait_idle(400000);
    read_counter("WINDOWS_DONE after register reset", 12'h020, 1);
    read_counter("MESSAGES_SENT after register reset", 12'h028, 7);
    starts_before = scans;
    stream(1024, 2);
    repeat (20) @(posedge clk);
    expect_equal("window disabled after register reset", busy, 0);
    expect_equal("scans of the disabled window", scans, starts_before);

    if (errors == 0) begin
      $display("PASS sequencer");
    end else begin
      $display("FAIL sequencer: %0d errors", errors);
    end
    $finish;
  end

endmodule
