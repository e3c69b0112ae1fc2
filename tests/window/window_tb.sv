// Worst-case window testbench
`timescale 1ns / 1ps

module window_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDR_METRIC_SHIFT = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_COUNTERS = 12'h020;
  localparam logic [11:0] ADDR_SCAN_CYCLES = 12'h038;
  localparam int CASE_SAMPLES = 4096;
  localparam int READY_SAMPLES = 3072;
  localparam real SAMPLE_RATE = 38400.0;

  // Clocks
  real period_ns = 7.69;
  real pacing;
  logic clk = 1'b0;
  logic axil_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // Ports
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic [7:0] scan_out;
  logic smp_valid = 1'b0;
  logic [7:0] smp_ch0_i = 8'd0;
  logic [7:0] smp_ch0_q = 8'd0;
  logic [7:0] smp_ch1_i = 8'd0;
  logic [7:0] smp_ch1_q = 8'd0;
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b1;
  logic [11:0] awaddr = 12'd0;
  logic awvalid = 1'b0;
  logic awready;
  logic [31:0] wdata = 32'd0;
  logic wvalid = 1'b0;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic bready = 1'b0;
  logic [11:0] araddr = 12'd0;
  logic arvalid = 1'b0;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;
  logic rready = 1'b0;

  golconda_abd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .smp_valid      (smp_valid),
    .smp_ch0_i      (smp_ch0_i),
    .smp_ch0_q      (smp_ch0_q),
    .smp_ch1_i      (smp_ch1_i),
    .smp_ch1_q      (smp_ch1_q),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_axil_awaddr  (awaddr),
    .s_axil_awprot  (3'd0),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arprot  (3'd0),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready)
  );

  // Failure
  int errors = 0;

  task automatic fail(input string text);
    $display("WINDOW FAIL %s", text);
    $fatal(1, "window check failed");
  endtask

  task automatic error(input string text);
    errors++;
    $display("ERROR %s", text);
  endtask

  // Register port, driven on the falling edge of axil_clk
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    bit address_taken = 1'b0;
    bit data_taken = 1'b0;
    @(negedge axil_clk);
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wvalid = 1'b1;
    while (!(address_taken && data_taken)) begin
      @(posedge axil_clk);
      if (awvalid && awready) address_taken = 1'b1;
      if (wvalid && wready) data_taken = 1'b1;
      @(negedge axil_clk);
      if (address_taken) awvalid = 1'b0;
      if (data_taken) wvalid = 1'b0;
    end
    bready = 1'b1;
    do @(posedge axil_clk); while (!bvalid);
    if (bresp != 2'b00) error($sformatf("write of %h to %h answered %0d", data, address, bresp));
    @(negedge axil_clk);
    bready = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge axil_clk);
    araddr = address;
    arvalid = 1'b1;
    do @(posedge axil_clk); while (!arready);
    @(negedge axil_clk);
    arvalid = 1'b0;
    rready = 1'b1;
    while (!rvalid) @(negedge axil_clk);
    data = rdata;
    if (rresp != 2'b00) error($sformatf("read of %h answered %0d", address, rresp));
    @(negedge axil_clk);
    rready = 1'b0;
  endtask

  // Cycle count and watchdog
  longint unsigned cycle = 0;
  longint unsigned watchdog = 8000000;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog) fail($sformatf("watchdog after %0d cycles", watchdog));
  end

  // Samples and settings from the stimulus file
  logic [7:0] samples [CASE_SAMPLES][4];
  int sample_count = 0;
  int threshold = 'h50;
  int metric_shift = 10;
  int max_passes = 5;
  int enable = 1;

  task automatic read_samples(input string path);
    int file;
    int fields;
    int values [4];
    string line;
    string key;
    int value;
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot open %s", path));
    while ($fgets(line, file) > 0) begin
      if (line.len() > 0 && line[0] == "#") begin
        if ($sscanf(line, "# %s %d", key, value) == 2) begin
          if (key == "THRESHOLD") threshold = value;
          if (key == "METRIC_SHIFT") metric_shift = value;
          if (key == "MAX_PASSES") max_passes = value;
          if (key == "ENABLE") enable = value;
        end
        continue;
      end
      fields = $sscanf(line, "%d %d %d %d", values[0], values[1], values[2], values[3]);
      if (fields != 4) continue;
      if (sample_count == CASE_SAMPLES) fail($sformatf("%s has more than %0d samples", path, CASE_SAMPLES));
      for (int n = 0; n < 4; n++) samples[sample_count][n] = 8'(values[n]);
      sample_count++;
    end
    $fclose(file);
    if (sample_count != CASE_SAMPLES) fail($sformatf("%s has %0d samples, %0d expected", path, sample_count, CASE_SAMPLES));
  endtask

  // Expected messages and counters from the model
  logic [31:0] expected_words [$][$];
  int expected_count [string];

  task automatic read_expected(input string path);
    int file;
    int position;
    int length;
    string line;
    string name;
    int value;
    logic [31:0] word;
    logic [31:0] words [$];
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot open %s", path));
    while ($fgets(line, file) > 0) begin
      if (line.len() > 4 && line.substr(0, 3) == "MSG ") begin
        words.delete();
        position = 4;
        length = line.len();
        while (position + 8 <= length) begin
          if ($sscanf(line.substr(position, position + 7), "%h", word) != 1) fail($sformatf("bad line in %s: %s", path, line));
          words.push_back(word);
          position += 9;
        end
        expected_words.push_back(words);
      end else if ($sscanf(line, "COUNT %s %d", name, value) == 2) begin
        expected_count[name] = value;
      end
    end
    $fclose(file);
    if (expected_count.num() != 6) fail($sformatf("%s has %0d counters, 6 expected", path, expected_count.num()));
  endtask

  // Stream, compared word by word as it arrives
  int message_index = 0;
  int word_index = 0;
  int words_seen = 0;

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      words_seen++;
      if (message_index >= expected_words.size()) begin
        error($sformatf("message %0d word %0d %h is not in the model's output", message_index, word_index, m_axis_tdata));
      end else if (word_index >= expected_words[message_index].size()) begin
        error($sformatf("message %0d is longer than the model's", message_index));
      end else if (m_axis_tdata !== expected_words[message_index][word_index]) begin
        error($sformatf("message %0d word %0d is %h, the model gives %h", message_index, word_index, m_axis_tdata,
                        expected_words[message_index][word_index]));
      end else if (m_axis_tlast !== (word_index == expected_words[message_index].size() - 1)) begin
        error($sformatf("message %0d word %0d has TLAST %b", message_index, word_index, m_axis_tlast));
      end
      if (m_axis_tlast) begin
        message_index++;
        word_index = 0;
      end else begin
        word_index++;
      end
    end
  end

  // Window timing
  longint unsigned ready_cycle = 0;
  longint unsigned deadline_cycle = 0;
  longint unsigned end_cycle = 0;
  bit window_ready = 1'b0;
  bit window_seen_busy = 1'b0;
  bit window_ended = 1'b0;

  always @(posedge clk) begin
    if (window_ready && !window_ended) begin
      if (dut.busy) window_seen_busy <= 1'b1;
      if (window_seen_busy && !dut.busy) begin
        window_ended <= 1'b1;
        end_cycle <= cycle;
      end
    end
  end

  // Pass probes, read only
  typedef struct {
    int channel;
    int number;
    longint unsigned started;
    longint unsigned cycles;
    int candidates;
    int decodes;
    int rescores;
    int ok;
    int fresh;
    int levels;
    longint unsigned scan;
    longint unsigned pick;
    longint unsigned fit;
    longint unsigned decode;
    longint unsigned regen;
    longint unsigned regen_longest;
    longint unsigned read_stalls;
  } pass_record_t;

  pass_record_t passes [$];
  bit pass_open = 1'b0;
  bit in_scan = 1'b0;
  bit in_pick = 1'b0;
  bit in_fit = 1'b0;
  bit in_decode = 1'b0;
  bit in_regen = 1'b0;
  longint unsigned regen_started = 0;

  always @(posedge clk) begin
    if (dut.scan_valid && dut.scan_ready) begin
      if (pass_open) passes[$].cycles = cycle - passes[$].started;
      passes.push_back('{channel: int'(dut.channel), number: int'(dut.pass), started: cycle, default: 0});
      pass_open = 1'b1;
      in_scan = 1'b1;
    end
    if (pass_open) begin
      if (in_scan) passes[$].scan++;
      if (in_pick) passes[$].pick++;
      if (in_fit) passes[$].fit++;
      if (in_decode) passes[$].decode++;
      if (in_regen) passes[$].regen++;
      if (dut.dem_req && !dut.dem_ready) passes[$].read_stalls++;
      if (dut.scan_done) in_scan = 1'b0;
      if (dut.pick_start) in_pick = 1'b1;
      if (dut.pick_done) begin
        in_pick = 1'b0;
        passes[$].candidates = int'(dut.candidate_count);
      end
      if (dut.fit_start) in_fit = 1'b1;
      if (dut.fcmd_valid && dut.fcmd_ready) passes[$].rescores++;
      if (dut.fit_empty) in_fit = 1'b0;
      if (dut.par_valid) begin
        in_fit = 1'b0;
        in_decode = 1'b1;
        passes[$].decodes++;
      end
      if (dut.frame_done) begin
        in_decode = 1'b0;
        if (dut.frame_ok) begin
          passes[$].ok++;
          passes[$].levels += int'(dut.frame_length);
        end
        if (dut.frame_new) passes[$].fresh++;
      end
      if (dut.regen_start) begin
        in_regen = 1'b1;
        regen_started = cycle;
      end
      if (dut.regen_done) begin
        in_regen = 1'b0;
        if (cycle - regen_started > passes[$].regen_longest) passes[$].regen_longest = cycle - regen_started;
      end
      if (dut.abort || !dut.busy) begin
        passes[$].cycles = cycle - passes[$].started;
        pass_open = 1'b0;
        in_scan = 1'b0;
        in_pick = 1'b0;
        in_fit = 1'b0;
        in_decode = 1'b0;
        in_regen = 1'b0;
      end
    end
  end

  // Samples, fast up to the window, then at the channelizer's pace
  task automatic present(input int index);
    @(negedge clk);
    smp_valid = 1'b1;
    smp_ch0_i = samples[index][0];
    smp_ch0_q = samples[index][1];
    smp_ch1_i = samples[index][2];
    smp_ch1_q = samples[index][3];
  endtask

  task automatic feed();
    real due;
    for (int n = 0; n < READY_SAMPLES; n++) present(n);
    @(posedge clk);
    ready_cycle = cycle;
    window_ready = 1'b1;
    @(negedge clk);
    smp_valid = 1'b0;

    // Keep the due time as a real, so that the fraction carries from one sample to the next
    due = real'(ready_cycle);
    for (int n = READY_SAMPLES; n < CASE_SAMPLES; n++) begin
      due += pacing;
      while (real'(cycle + 1) < due) @(negedge clk);
      present(n);
      @(posedge clk);
      if (n == CASE_SAMPLES - 1) deadline_cycle = cycle;
      @(negedge clk);
      smp_valid = 1'b0;
    end
  endtask

  // Run
  string samples_path;
  string expected_path;
  bit expect_abandon = 1'b0;
  logic [31:0] value;
  logic [31:0] counters [6];
  logic [31:0] scan_cycles;
  string names [6] = '{"WINDOWS_DONE", "WINDOWS_ABANDONED", "MESSAGES_SENT", "CRC_FAILURES", "REPEATS", "CANDIDATES"};
  longint unsigned window_cycles;
  longint unsigned slot_cycles;
  int total_candidates;
  int total_ok;
  int total_fresh;
  int total_rescores;
  int passes_per_channel [2];
  longint unsigned step_total [5];
  string step_names [5] = '{"scan", "pick", "fit", "demodulator and framer", "regenerator"};

  // Ten passes of the specification's worst case, by step
  longint unsigned step_budget [5] = '{819200, 0, 576000, 913200, 856320};

  initial begin
    if (!$value$plusargs("samples=%s", samples_path)) fail("no +samples=FILE");
    if (!$value$plusargs("expected=%s", expected_path)) fail("no +expected=FILE");
    if ($test$plusargs("expect_abandon")) expect_abandon = 1'b1;
    void'($value$plusargs("watchdog=%d", watchdog));
    pacing = 1.0e9 / (SAMPLE_RATE * period_ns);
    void'($value$plusargs("pacing=%f", pacing));
    read_samples(samples_path);
    read_expected(expected_path);
    $display("window: clk %.2f ns, %.1f cycles per sample, slot %.0f cycles, %0d expected messages, %s",
             period_ns, pacing, 1024.0 * pacing, expected_words.size(),
             expect_abandon ? "abandon expected" : "completion expected");

    // Reset both domains
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    reg_read(ADDR_ID, value);
    if (value !== 32'h474C4344) fail($sformatf("ID reads %h", value));

    // Write settings
    reg_write(ADDR_THRESHOLD, 32'(threshold));
    reg_write(ADDR_METRIC_SHIFT, 32'(metric_shift));
    reg_write(ADDR_CTRL, 32'((max_passes << 4) | enable));
    $display("window: THRESHOLD %0d, METRIC_SHIFT %0d, MAX_PASSES %0d, ENABLE %0d", threshold, metric_shift,
             max_passes, enable);

    // Feed samples, and disable windows once the window under test has copied its settings
    fork
      feed();
      begin
        wait (window_ready && dut.busy);
        $display("window: ready at cycle %0d, busy", ready_cycle);
        reg_write(ADDR_CTRL, 32'(max_passes << 4));
      end
    join
    $display("window: deadline sample taken at cycle %0d, %0d cycles after ready", deadline_cycle,
             deadline_cycle - ready_cycle);
    repeat (200) @(posedge clk);

    // Counters
    foreach (names[n]) reg_read(ADDR_COUNTERS + 12'(4 * n), counters[n]);
    reg_read(ADDR_SCAN_CYCLES, scan_cycles);
    reg_read(ADDR_STATUS, value);
    foreach (names[n]) $display("COUNT %s %0d (model %0d)", names[n], counters[n], expected_count[names[n]]);
    $display("COUNT SCAN_CYCLES %0d, %.2f cycles per offset", scan_cycles, real'(scan_cycles) / 1024.0);
    if (value[1]) error("STATUS.BUSY still set after the deadline");

    // Passes
    foreach (passes[n]) begin
      $display("window: channel %0d pass %0d: %0d cycles, %0d candidates, %0d decodes, %0d rescores, %0d passed the CRC (%0d new), %0d levels cancelled",
               passes[n].channel, passes[n].number, passes[n].cycles, passes[n].candidates, passes[n].decodes,
               passes[n].rescores, passes[n].ok, passes[n].fresh, passes[n].levels);
      $display("window: channel %0d pass %0d: scan %0d, pick %0d, fit %0d, demodulator and framer %0d, regenerator %0d (longest run %0d), demodulator read stalls %0d",
               passes[n].channel, passes[n].number, passes[n].scan, passes[n].pick, passes[n].fit, passes[n].decode,
               passes[n].regen, passes[n].regen_longest, passes[n].read_stalls);
      total_candidates += passes[n].candidates;
      total_ok += passes[n].ok;
      total_fresh += passes[n].fresh;
      total_rescores += passes[n].rescores;
      step_total[0] += passes[n].scan;
      step_total[1] += passes[n].pick;
      step_total[2] += passes[n].fit;
      step_total[3] += passes[n].decode;
      step_total[4] += passes[n].regen;
      passes_per_channel[passes[n].channel]++;
    end

    // Window figures against the budget
    slot_cycles = deadline_cycle - ready_cycle;
    window_cycles = window_ended ? end_cycle - ready_cycle : slot_cycles;
    if (!window_ended) $display("FIGURE window_cycles %0d open at the deadline", window_cycles);
    else if (end_cycle > deadline_cycle) $display("FIGURE window_cycles %0d abandoned", window_cycles);
    else $display("FIGURE window_cycles %0d ended", window_cycles);
    $display("FIGURE slot_cycles %0d", slot_cycles);
    $display("FIGURE passes %0d %0d", passes_per_channel[0], passes_per_channel[1]);
    $display("FIGURE candidates %0d", total_candidates);
    $display("FIGURE rescores %0d", total_rescores);
    $display("FIGURE cancelled %0d", total_ok);
    $display("FIGURE messages %0d", message_index);
    foreach (step_names[n])
      $display("window: %s %0d cycles, worst case %0d", step_names[n], step_total[n], step_budget[n]);
    $display("window: %0d cycles is %.1f%% of the computed worst case of 3,160,000 and %.1f%% of this slot",
             window_cycles, 100.0 * real'(window_cycles) / 3.16e6, 100.0 * real'(window_cycles) / real'(slot_cycles));

    // Judge
    if (word_index != 0) error($sformatf("stream stopped inside message %0d", message_index));
    if (expect_abandon) begin
      if (counters[1] != 1) error($sformatf("WINDOWS_ABANDONED is %0d, 1 expected", counters[1]));
      if (counters[0] != 0) error($sformatf("WINDOWS_DONE is %0d, 0 expected", counters[0]));
      if (window_ended && end_cycle < deadline_cycle) error("the window ended before its deadline");
      if (message_index > expected_words.size()) error("more messages than the model gives");
    end else begin
      if (!window_ended || end_cycle > deadline_cycle) error("the window did not end before its deadline");
      foreach (names[n])
        if (counters[n] != expected_count[names[n]])
          error($sformatf("%s is %0d, the model gives %0d", names[n], counters[n], expected_count[names[n]]));
      if (message_index != expected_words.size())
        error($sformatf("%0d messages seen, the model gives %0d", message_index, expected_words.size()));
    end
    if (errors != 0) fail($sformatf("%0d errors", errors));
    $display("WINDOW PASS %0d messages compared, %0d words", message_index, words_seen);
    $finish;
  end

endmodule
