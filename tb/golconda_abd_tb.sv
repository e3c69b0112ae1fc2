// Golconda-ABD top-level testbench
`timescale 1ns / 1ps

module golconda_abd_tb;

  import golconda_bench_pkg::*;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDR_METRIC_SHIFT = 12'h00C;
  localparam logic [11:0] ADDR_COMMAND = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_WINDOWS_DONE = 12'h020;
  localparam logic [11:0] ADDR_WINDOWS_ABANDONED = 12'h024;
  localparam logic [11:0] ADDR_MESSAGES_SENT = 12'h028;
  localparam logic [11:0] ADDR_CRC_FAILURES = 12'h02C;
  localparam logic [11:0] ADDR_REPEATS = 12'h030;
  localparam logic [11:0] ADDR_CANDIDATES = 12'h034;
  localparam logic [11:0] ADDR_SCAN_CYCLES = 12'h038;

  localparam logic [31:0] ID_VALUE = 32'h474C4344;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int SLOT_SAMPLES = 1024;
  localparam int MAX_SAMPLES = 4096;

  // Clocks
  real period_ns = 8.51;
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
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;
  logic smp_valid = 1'b0;
  logic [7:0] smp_ch0_i = 8'd0;
  logic [7:0] smp_ch0_q = 8'd0;
  logic [7:0] smp_ch1_i = 8'd0;
  logic [7:0] smp_ch1_q = 8'd0;
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic [11:0] s_axil_awaddr = 12'd0;
  logic [2:0] s_axil_awprot = 3'd0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = 32'd0;
  logic [3:0] s_axil_wstrb = 4'd0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = 12'd0;
  logic [2:0] s_axil_arprot = 3'd0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  golconda_abd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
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
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready)
  );

  golconda_stream_checker u_stream_checker (
    .clk    (clk),
    .rst_n  (rst_n),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready),
    .tdata  (m_axis_tdata),
    .tlast  (m_axis_tlast)
  );

  golconda_axil_checker u_axil_checker (
    .axil_clk   (axil_clk),
    .axil_rst_n (axil_rst_n),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .bresp      (s_axil_bresp),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp)
  );

  // Bench random draws
  // Draw every delay and handshake that moves the cycle timing from this generator, not from
  // $urandom, because gate-level sign-off reseeds $urandom and the timing reference must still hold.
  localparam logic [31:0] DRAW_START = 32'h6C8E_9CF5;
  logic [31:0] draw_state = DRAW_START;

  function automatic int draw(input int limit);
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return int'(draw_state % (limit + 1));
  endfunction

  // Failure and progress
  string test_name = "workload";
  string case_folder = "tests/cases";
  bit finished = 1'b0;

  task automatic fail(input string text);
    $display("BENCH FAIL %s: %s (at %0t)", test_name, text, $time);
    $fatal(1, "bench check failed");
  endtask

  task automatic note(input string text);
    $display("[%0t] %s: %s", $time, test_name, text);
  endtask

  // Reset state of the core by edge, in reset from the third edge that samples the pin low.
  // Nothing is judged before the first such edge, because the synchronizers start unknown.
  logic [1:0] core_pins = 2'b11;
  logic core_known = 1'b0;
  longint unsigned clk_edge = 0;
  longint unsigned axil_edge = 0;
  bit core_reset_by_axil_edge [0:255];

  always @(posedge clk) begin
    clk_edge <= clk_edge + 1;
    core_pins <= {core_pins[0], rst_n};
    if (!core_pins[1])
      core_known <= 1'b1;
  end

  always @(posedge axil_clk) begin
    axil_edge <= axil_edge + 1;
    core_reset_by_axil_edge[8'(axil_edge + 1)] <= !core_pins[1];
  end

  // Case file
  int case_length = 0;
  logic [7:0] case_samples [0:MAX_SAMPLES-1][0:3];
  int setting_threshold = 'h50;
  int setting_shift = 10;
  int setting_passes = 5;
  int setting_enable = 1;

  function automatic int parse_number(input string text);
    if (text.len() > 2 && text.substr(0, 1) == "0x")
      return text.substr(2, text.len() - 1).atohex();
    return text.atoi();
  endfunction

  task automatic read_case(input string name);
    int handle;
    string line;
    string key;
    string value;
    int i0, q0, i1, q1;
    handle = $fopen({case_folder, "/", name, ".case"}, "r");
    if (handle == 0)
      fail({"cannot open ", case_folder, "/", name, ".case"});
    case_length = 0;
    setting_threshold = 'h50;
    setting_shift = 10;
    setting_passes = 5;
    setting_enable = 1;
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if (line.len() == 0)
        continue;
      if (line.getc(0) == "#") begin
        if ($sscanf(line, "# %s %s", key, value) == 2) begin
          if (key == "THRESHOLD")
            setting_threshold = parse_number(value);
          else if (key == "METRIC_SHIFT")
            setting_shift = parse_number(value);
          else if (key == "MAX_PASSES")
            setting_passes = parse_number(value);
          else if (key == "ENABLE")
            setting_enable = parse_number(value);
        end
      end else if ($sscanf(line, "%d %d %d %d", i0, q0, i1, q1) == 4) begin
        if (case_length >= MAX_SAMPLES)
          fail("case longer than four slots");
        case_samples[case_length][0] = 8'(i0);
        case_samples[case_length][1] = 8'(q0);
        case_samples[case_length][2] = 8'(i1);
        case_samples[case_length][3] = 8'(q1);
        case_length++;
      end
    end
    $fclose(handle);
    note($sformatf("case %s: %0d samples, threshold 0x%0h, shift %0d, passes %0d",
                   name, case_length, setting_threshold, setting_shift, setting_passes));
  endtask

  // Expected messages and counts from the model
  logic [31:0] expected_words [$];
  int expected_starts [$];
  int expected_lengths [$];
  int expected_count [string];

  // Bursts that the case was built from, in the order they must be sent
  int truth_channels [$];
  logic [15:0] truth_crcs [$];
  int truth_bytes [$];
  logic [31:0] truth_words [$];
  int truth_starts [$];
  bit truth_sent [$];

  // Model ring hashes, one per block of 256 samples and channel
  localparam int RING_BLOCK_WORDS = 64;
  string ring_labels [$];
  int ring_channels [$];
  int ring_blocks [$];
  logic [63:0] ring_hashes [$];
  int ring_checks = 0;

  // Read the hex words of a line from position on
  function automatic void read_words(input string line, input int position, ref logic [31:0] words [$]);
    int start;
    string token;
    while (position < line.len()) begin
      while (position < line.len() && (line.getc(position) == " " || line.getc(position) == "\n"))
        position++;
      start = position;
      while (position < line.len() && line.getc(position) != " " && line.getc(position) != "\n")
        position++;
      if (position > start) begin
        token = line.substr(start, position - 1);
        words.push_back(token.atohex());
      end
    end
  endfunction

  task automatic read_expected(input string name);
    int handle;
    string line;
    string token;
    int value;
    int channel;
    int block;
    int bytes;
    logic [15:0] crc;
    logic [63:0] hash;
    logic [31:0] fields [$];
    handle = $fopen({case_folder, "/", name, ".expected"}, "r");
    if (handle == 0)
      fail({"no model output ", case_folder, "/", name, ".expected"});
    expected_words.delete();
    expected_starts.delete();
    expected_lengths.delete();
    expected_count.delete();
    truth_channels.delete();
    truth_crcs.delete();
    truth_bytes.delete();
    truth_words.delete();
    truth_starts.delete();
    truth_sent.delete();
    ring_labels.delete();
    ring_channels.delete();
    ring_blocks.delete();
    ring_hashes.delete();
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if (line.len() < 4)
        continue;
      if (line.substr(0, 3) == "MSG ") begin
        expected_starts.push_back(expected_words.size());
        read_words(line, 4, expected_words);
        expected_lengths.push_back(expected_words.size() - expected_starts[$]);
      end else if (line.substr(0, 5) == "COUNT ") begin
        if ($sscanf(line, "COUNT %s %d", token, value) == 2)
          expected_count[token] = value;
      end else if (line.substr(0, 5) == "TRUTH ") begin
        if ($sscanf(line, "TRUTH %d %h %d", channel, crc, bytes) != 3)
          fail({"unreadable truth line: ", line});
        truth_channels.push_back(channel);
        truth_crcs.push_back(crc);
        truth_bytes.push_back(bytes);
        truth_starts.push_back(truth_words.size());
        truth_sent.push_back(1'b0);
        fields.delete();
        read_words(line, 6, fields);
        for (int k = 3; k < fields.size(); k++)
          truth_words.push_back(fields[k]);
      end else if (line.substr(0, 4) == "RING ") begin
        if ($sscanf(line, "RING %s %d %d %h", token, channel, block, hash) != 4)
          fail({"unreadable ring line: ", line});
        ring_labels.push_back(token);
        ring_channels.push_back(channel);
        ring_blocks.push_back(block);
        ring_hashes.push_back(hash);
      end
    end
    $fclose(handle);
    note($sformatf("model: %0d messages, %0d ring hashes, %0d case bursts", expected_starts.size(),
                   ring_hashes.size(), truth_starts.size()));
  endtask

  // Name of the case's burst t, A for the first
  function automatic string burst_name(input int t);
    return $sformatf("burst %s (channel %0d, CRC %04h)", string'(8'("A" + t)), truth_channels[t], truth_crcs[t]);
  endfunction

  function automatic bit is_truth(input int t);
    int words;
    words = (truth_bytes[t] + 3) / 4;
    if (packet.size() != 2 + words || packet[0][31] != truth_channels[t][0] || packet[0][15:8] != truth_bytes[t]
        || packet[1][15:0] != truth_crcs[t])
      return 1'b0;
    for (int w = 0; w < words; w++)
      if (packet[2 + w] !== truth_words[truth_starts[t] + w])
        return 1'b0;
    return 1'b1;
  endfunction

  // Check a received message against the case's bursts, which must leave once each and in order
  task automatic check_truth_order();
    for (int t = 0; t < truth_starts.size(); t++) begin
      if (!is_truth(t))
        continue;
      if (truth_sent[t])
        fail($sformatf("%s sent twice", burst_name(t)));
      for (int earlier = 0; earlier < t; earlier++)
        if (!truth_sent[earlier])
          fail($sformatf("%s sent before %s, wrong order", burst_name(t), burst_name(earlier)));
      truth_sent[t] = 1'b1;
      note($sformatf("%s sent as message %0d", burst_name(t), received_messages));
    end
  endtask

  task automatic check_truth_complete();
    int sent;
    sent = 0;
    foreach (truth_sent[t])
      sent += truth_sent[t];
    foreach (truth_sent[t])
      if (!truth_sent[t])
        fail($sformatf("%s not sent, %0d of the case's %0d bursts sent", burst_name(t), sent, truth_sent.size()));
    if (truth_sent.size() != 0)
      note($sformatf("all %0d case bursts sent in order", truth_sent.size()));
  endtask

  // Hash of one block of the ring as the slot macros hold it
  function automatic logic [63:0] ring_block_hash(input int channel, input int block);
    logic [63:0] value;
    int word;
    value = 64'hCBF29CE484222325;
    for (int k = 0; k < RING_BLOCK_WORDS; k++) begin
      word = block * RING_BLOCK_WORDS + k;
      value = (value ^ ring_words[2 * channel + (word & 1)][(word >> 1) & (MACRO_WORDS - 1)]) * 64'h100000001B3;
    end
    return value;
  endfunction

  // Compare both channels' rings with the model's at a point of the case
  task automatic check_ring(input string label);
    int compared;
    int differing;
    string first_difference;
    if (ring_taps == 0) begin
      note($sformatf("ring after %s not compared, the bench has no probes", label));
      return;
    end
    if (ring_taps != SLOT_MACROS)
      fail($sformatf("%0d of the %0d slot macros found for the ring check", ring_taps, SLOT_MACROS));
    ring_requests++;
    wait (ring_copies == SLOT_MACROS * ring_requests);
    compared = 0;
    differing = 0;
    foreach (ring_labels[e]) begin
      if (ring_labels[e] != label)
        continue;
      compared++;
      if (ring_block_hash(ring_channels[e], ring_blocks[e]) !== ring_hashes[e]) begin
        if (differing == 0)
          first_difference = $sformatf("channel %0d samples %0d to %0d", ring_channels[e],
                                       ring_blocks[e] * 4 * RING_BLOCK_WORDS, (ring_blocks[e] + 1) * 4 * RING_BLOCK_WORDS - 1);
        note($sformatf("ring channel %0d block %0d hashes to %h, the model gives %h", ring_channels[e], ring_blocks[e],
                       ring_block_hash(ring_channels[e], ring_blocks[e]), ring_hashes[e]));
        differing++;
      end
    end
    if (compared == 0)
      fail($sformatf("the model gives no ring for %s", label));
    if (differing != 0)
      fail($sformatf("ring after %s differs from the model in %0d of %0d blocks, first %s", label, differing, compared,
                     first_difference));
    ring_checks++;
    note($sformatf("ring after %s matches the model in %0d blocks", label, compared));
  endtask

  function automatic logic [11:0] counter_address(input string name);
    case (name)
      "WINDOWS_DONE": return ADDR_WINDOWS_DONE;
      "WINDOWS_ABANDONED": return ADDR_WINDOWS_ABANDONED;
      "MESSAGES_SENT": return ADDR_MESSAGES_SENT;
      "CRC_FAILURES": return ADDR_CRC_FAILURES;
      "REPEATS": return ADDR_REPEATS;
      "CANDIDATES": return ADDR_CANDIDATES;
      default: return 12'hFFF;
    endcase
  endfunction

  // Message receiver
  int tready_mode = 0;
  int tready_percent = 75;
  int received_messages = 0;
  int cut_messages = 0;
  logic [31:0] packet [$];

  always @(posedge clk) begin
    case (tready_mode)
      0: m_axis_tready <= 1'b1;
      1: m_axis_tready <= (draw(99) < tready_percent);
      2: m_axis_tready <= 1'b0;
      default: ;
    endcase
  end

  // Take words only on edges on which the core runs, as the receiver is reset with rst_n
  always @(posedge clk) begin
    if (!core_pins[1] || !core_known) begin
      if (packet.size() != 0)
        cut_messages++;
      packet.delete();
    end else if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      packet.push_back(m_axis_tdata);
      if (m_axis_tlast === 1'b1) begin
        check_message();
        packet.delete();
      end
    end
  end

  // Count message starts, which the streaming run uses to time its samples
  // The edges of a message's first and last words are counted as clk_edge counts them, so that
  // clk_edge equals the number from that edge on.
  int message_starts = 0;
  bit inside_message = 1'b0;
  longint unsigned first_word_edge = 0;
  longint unsigned last_word_edge = 0;

  always @(posedge clk) begin
    if (!core_pins[1] || !core_known) begin
      inside_message <= 1'b0;
    end else if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (!inside_message) begin
        message_starts <= message_starts + 1;
        first_word_edge <= clk_edge + 1;
      end
      if (m_axis_tlast === 1'b1)
        last_word_edge <= clk_edge + 1;
      inside_message <= m_axis_tlast !== 1'b1;
    end
  end

  // Cycle timing reference
  // The specification leaves the cycle timing free, so the reference only pins the timing of the RTL
  // that recorded it. Words and STATUS changes are compared as two lists, to avoid depending on the
  // order of a word and a register read in the same cycle.
  bit timing_record = 1'b0;
  bit timing_pinned = 1'b1;
  string timing_path;
  longint unsigned timing_origin = 0;
  int timing_message = 0;
  int timing_first_message = 0;
  int timing_word = 0;
  int timing_words = 0;
  int timing_changes = 0;
  logic [31:0] timing_status = 32'd0;
  string timing_lines [$];
  int reference_messages [$];
  int reference_word_numbers [$];
  longint unsigned reference_word_cycles [$];
  logic [31:0] reference_status_values [$];
  longint unsigned reference_status_cycles [$];

  task automatic read_timing();
    int handle;
    string line;
    int message;
    int word;
    logic [31:0] value;
    longint unsigned cycle;
    timing_pinned = 1'b1;
    timing_words = 0;
    timing_changes = 0;
    timing_status = 32'd0;
    timing_lines.delete();
    reference_messages.delete();
    reference_word_numbers.delete();
    reference_word_cycles.delete();
    reference_status_values.delete();
    reference_status_cycles.delete();
    timing_path = {case_folder, "/", test_name, ".timing"};
    timing_record = $test$plusargs("timing_record");
    if (timing_record) begin
      note({"recording the timing reference for ", timing_path});
      return;
    end
    handle = $fopen(timing_path, "r");
    if (handle == 0)
      fail({"no timing reference ", timing_path, ", record it with run_bench.py --record-timing"});
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if (line.len() == 0 || line.getc(0) == "#" || line.getc(0) == "\n")
        continue;
      if ($sscanf(line, "WORD %d %d %d", message, word, cycle) == 3) begin
        reference_messages.push_back(message);
        reference_word_numbers.push_back(word);
        reference_word_cycles.push_back(cycle);
      end else if ($sscanf(line, "STATUS %h %d", value, cycle) == 2) begin
        reference_status_values.push_back(value);
        reference_status_cycles.push_back(cycle);
      end else begin
        fail({"unreadable timing line in ", timing_path, ": ", line});
      end
    end
    $fclose(handle);
    note($sformatf("timing reference: %0d words, %0d STATUS changes", reference_word_cycles.size(),
                   reference_status_cycles.size()));
  endtask

  // Compare or record one accepted word
  task automatic timing_word_taken(input longint unsigned cycle);
    int index;
    int message;
    if (!timing_pinned)
      return;
    message = timing_message - timing_first_message;
    index = timing_words;
    timing_words++;
    if (timing_record) begin
      timing_lines.push_back($sformatf("WORD %0d %0d %0d", message, timing_word, cycle));
      return;
    end
    if (index >= reference_word_cycles.size())
      fail($sformatf("timing: message %0d word %0d accepted at cycle %0d, the reference ends after %0d words",
                     message, timing_word, cycle, reference_word_cycles.size()));
    if (reference_messages[index] != message || reference_word_numbers[index] != timing_word
        || reference_word_cycles[index] != cycle)
      fail($sformatf("timing: message %0d word %0d accepted at cycle %0d, the reference gives message %0d word %0d at cycle %0d",
                     message, timing_word, cycle, reference_messages[index], reference_word_numbers[index],
                     reference_word_cycles[index]));
  endtask

  // Compare or record a STATUS value that differs from the last one read
  task automatic timing_status_read(input logic [31:0] value);
    int index;
    longint unsigned cycle;
    if (!timing_pinned || value === timing_status)
      return;
    timing_status = value;
    cycle = clk_edge - timing_origin;
    index = timing_changes;
    timing_changes++;
    if (timing_record) begin
      timing_lines.push_back($sformatf("STATUS %h %0d", value, cycle));
      return;
    end
    if (index >= reference_status_cycles.size())
      fail($sformatf("timing: STATUS change %0d to %h read at cycle %0d, the reference ends after %0d changes",
                     index, value, cycle, reference_status_cycles.size()));
    if (reference_status_values[index] !== value || reference_status_cycles[index] != cycle)
      fail($sformatf("timing: STATUS change %0d to %h read at cycle %0d, the reference gives %h at cycle %0d",
                     index, value, cycle, reference_status_values[index], reference_status_cycles[index]));
  endtask

  // Check that the whole reference was met, or print the recording for the runner
  task automatic finish_timing();
    if (timing_record) begin
      $display("TIMING_FILE %s", timing_path);
      $display("TIMING # run %s, clk cycles from the release of rst_n", test_name);
      foreach (timing_lines[k])
        $display("TIMING %s", timing_lines[k]);
      return;
    end
    if (timing_words != reference_word_cycles.size())
      fail($sformatf("timing: %0d words accepted, the reference gives %0d", timing_words, reference_word_cycles.size()));
    if (timing_changes != reference_status_cycles.size())
      fail($sformatf("timing: %0d STATUS changes read, the reference gives %0d", timing_changes,
                     reference_status_cycles.size()));
    note($sformatf("timing matches the reference in %0d words and %0d STATUS changes", timing_words, timing_changes));
  endtask

  // Number the words as the receiver takes them, a cut message counting as a message
  always @(posedge clk) begin
    if (!core_pins[1] || !core_known) begin
      if (timing_word != 0)
        timing_message <= timing_message + 1;
      timing_word <= 0;
    end else if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      timing_word_taken(clk_edge - timing_origin);
      if (m_axis_tlast === 1'b1) begin
        timing_message <= timing_message + 1;
        timing_word <= 0;
      end else begin
        timing_word <= timing_word + 1;
      end
    end
  end

  task automatic check_message();
    int index;
    int base;
    index = received_messages;
    check_truth_order();
    if (index >= expected_starts.size())
      fail($sformatf("message %0d is not in the model's output (header %h)", index, packet[0]));
    base = expected_starts[index];
    if (packet.size() != expected_lengths[index])
      fail($sformatf("message %0d has %0d words, the model gives %0d", index, packet.size(), expected_lengths[index]));
    for (int w = 0; w < packet.size(); w++)
      if (packet[w] !== expected_words[base + w])
        fail($sformatf("message %0d word %0d is %h, the model gives %h", index, w, packet[w], expected_words[base + w]));
    note($sformatf("message %0d matches (header %h %h)", index, packet[0], packet[1]));
    received_messages++;
  endtask

  // Sample driver
  int samples_since_reset = 0;

  always @(posedge clk) begin
    if (!core_pins[1])
      samples_since_reset <= 0;
    else if (smp_valid)
      samples_since_reset <= samples_since_reset + 1;
  end

  // Number of the last sample taken since the core reset, from 0, and its clk edge as clk_edge counts it
  int sample_index = -1;
  longint unsigned sample_edge = 0;

  always @(posedge clk) begin
    if (core_pins[1] && core_known && smp_valid === 1'b1) begin
      sample_index <= samples_since_reset;
      sample_edge <= clk_edge + 1;
    end
  end

  task automatic drive_sample(input int index);
    smp_valid = 1'b1;
    smp_ch0_i = case_samples[index % case_length][0];
    smp_ch0_q = case_samples[index % case_length][1];
    smp_ch1_i = case_samples[index % case_length][2];
    smp_ch1_q = case_samples[index % case_length][3];
  endtask

  task automatic idle_samples();
    smp_valid = 1'b0;
    smp_ch0_i = 8'($urandom);
    smp_ch0_q = 8'($urandom);
    smp_ch1_i = 8'($urandom);
    smp_ch1_q = 8'($urandom);
  endtask

  // Drive samples first to first + count - 1, one a cycle, on the falling edge of clk
  task automatic load_samples(input int first, input int count);
    for (int n = first; n < first + count; n++) begin
      @(negedge clk);
      drive_sample(n);
    end
    @(negedge clk);
    idle_samples();
  endtask

  // AXI4-Lite master
  logic [31:0] model_ctrl = 32'h50;
  logic [31:0] model_threshold = 32'h50;
  logic [31:0] model_shift = 32'hA;
  bit axil_abort = 1'b0;
  longint unsigned last_write_edge = 0;
  longint unsigned last_read_edge = 0;

  function automatic bit mapped(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word <= ADDR_STATUS || (word >= ADDR_WINDOWS_DONE && word <= ADDR_SCAN_CYCLES);
  endfunction

  function automatic bit writable(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word == ADDR_CTRL || word == ADDR_THRESHOLD || word == ADDR_METRIC_SHIFT || word == ADDR_COMMAND;
  endfunction

  // Move to the falling clk edge before the next axil_clk edge, where inputs are driven and outputs sampled
  task automatic before_axil_edge();
    @(negedge clk);
    while (axil_clk !== 1'b0)
      @(negedge clk);
  endtask

  // Write channel server, one process so that the handshake code exists once
  int write_requests = 0;
  int write_answers = 0;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  int write_address_delay;
  int write_data_delay;
  int write_ready_delay;
  bit write_checked;
  logic [1:0] write_result;

  initial forever begin
    bit address_sent;
    bit data_sent;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    int cycle;
    wait (write_requests != write_answers);
    write_result = 2'bxx;
    address_sent = 1'b0;
    data_sent = 1'b0;
    cycle = 0;
    before_axil_edge();
    while (!(address_sent && data_sent) && !axil_abort) begin
      if (!address_sent && cycle >= write_address_delay) begin
        s_axil_awaddr = write_address;
        s_axil_awprot = 3'($urandom);
        s_axil_awvalid = 1'b1;
      end
      if (!data_sent && cycle >= write_data_delay) begin
        s_axil_wdata = write_data;
        s_axil_wstrb = write_strobe;
        s_axil_wvalid = 1'b1;
      end
      #0.1;
      address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
      before_axil_edge();
      if (address_taken) begin
        address_sent = 1'b1;
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 12'($urandom);
      end
      if (data_taken) begin
        data_sent = 1'b1;
        s_axil_wvalid = 1'b0;
        s_axil_wdata = $urandom;
      end
      cycle++;
    end
    while (!(s_axil_bvalid === 1'b1) && !axil_abort)
      before_axil_edge();
    last_write_edge = axil_edge;
    repeat (write_ready_delay)
      before_axil_edge();
    response_taken = 1'b0;
    while (!response_taken && !axil_abort) begin
      s_axil_bready = 1'b1;
      #0.1;
      response_taken = s_axil_bvalid === 1'b1;
      write_result = s_axil_bresp;
      before_axil_edge();
    end
    s_axil_bready = 1'b0;

    // Check the response against the register map and apply the write
    if (write_checked && !axil_abort) begin
      if (write_result !== write_response(write_address, last_write_edge))
        fail($sformatf("write %h to 0x%03h answered %b, expected %b", write_data, write_address,
                       write_result, write_response(write_address, last_write_edge)));
      model_write(write_address, write_data, write_strobe, write_result);
    end
    write_answers++;
  end

  // Read channel server
  int read_requests = 0;
  int read_answers = 0;
  logic [11:0] read_address;
  int read_ready_delay;
  bit read_checked;
  logic [31:0] read_result;
  logic [1:0] read_response;

  initial forever begin
    bit address_taken;
    bit response_taken;
    wait (read_requests != read_answers);
    read_result = 32'hx;
    read_response = 2'bxx;
    before_axil_edge();
    address_taken = 1'b0;
    while (!address_taken && !axil_abort) begin
      s_axil_araddr = read_address;
      s_axil_arprot = 3'($urandom);
      s_axil_arvalid = 1'b1;
      #0.1;
      address_taken = s_axil_arready === 1'b1;
      before_axil_edge();
    end
    last_read_edge = axil_edge;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'($urandom);
    repeat (read_ready_delay)
      before_axil_edge();
    response_taken = 1'b0;
    while (!response_taken && !axil_abort) begin
      s_axil_rready = 1'b1;
      #0.1;
      response_taken = s_axil_rvalid === 1'b1;
      read_result = s_axil_rdata;
      read_response = s_axil_rresp;
      before_axil_edge();
    end
    s_axil_rready = 1'b0;
    if (read_checked && !axil_abort)
      check_read(read_address, read_result, read_response);
    read_answers++;
  end

  task automatic axil_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int address_delay, input int data_delay, input int ready_delay,
                                output logic [1:0] response);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_address_delay = address_delay;
    write_data_delay = data_delay;
    write_ready_delay = ready_delay;
    write_checked = 1'b0;
    write_requests++;
    wait (write_answers == write_requests);
    response = write_result;
  endtask

  task automatic axil_read_raw(input logic [11:0] address, input int ready_delay,
                               output logic [31:0] data, output logic [1:0] response);
    read_address = address;
    read_ready_delay = ready_delay;
    read_checked = 1'b0;
    read_requests++;
    wait (read_answers == read_requests);
    data = read_result;
    response = read_response;
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    write_address = address;
    write_data = data;
    write_strobe = 4'hF;
    write_address_delay = draw(1);
    write_data_delay = draw(1);
    write_ready_delay = draw(2);
    write_checked = 1'b1;
    write_requests++;
    wait (write_answers == write_requests);
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    read_address = address;
    read_ready_delay = draw(2);
    read_checked = 1'b1;
    read_requests++;
    wait (read_answers == read_requests);
    data = read_result;
  endtask

  // Expected response of a write performed on an edge, from the register map
  function automatic logic [1:0] write_response(input logic [11:0] address, input longint unsigned edge_number);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (!writable(address))
      return SLVERR;
    if (word == ADDR_COMMAND && core_reset_by_axil_edge[8'(edge_number)])
      return SLVERR;
    return OKAY;
  endfunction

  // Apply a performed write to the bench's copy of the registers
  task automatic model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input logic [1:0] response);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (response != OKAY || !strobe[0])
      return;
    case (word)
      ADDR_CTRL: model_ctrl = {25'd0, data[6:4], 3'd0, data[0]};
      ADDR_THRESHOLD: model_threshold = {24'd0, data[7:0]};
      ADDR_METRIC_SHIFT: model_shift = {27'd0, data[4:0]};
      default: ;
    endcase
  endtask

  // Check a read against every register whose value the bench knows
  task automatic check_read(input logic [11:0] address, input logic [31:0] data, input logic [1:0] response);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (!mapped(address)) begin
      if (response !== SLVERR || data !== 32'd0)
        fail($sformatf("read of unmapped 0x%03h gave %h/%b", address, data, response));
      return;
    end
    if (response !== OKAY)
      fail($sformatf("read of 0x%03h answered %b", address, response));
    case (word)
      ADDR_ID: if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));
      ADDR_CTRL: if (data !== model_ctrl) fail($sformatf("CTRL reads %h, expected %h", data, model_ctrl));
      ADDR_THRESHOLD: if (data !== model_threshold) fail($sformatf("THRESHOLD reads %h, expected %h", data, model_threshold));
      ADDR_METRIC_SHIFT: if (data !== model_shift) fail($sformatf("METRIC_SHIFT reads %h, expected %h", data, model_shift));
      ADDR_COMMAND: if (data !== 32'd0) fail($sformatf("COMMAND reads %h", data));
      ADDR_STATUS: begin
        timing_status_read(data);
        check_status(data);
      end
      ADDR_SCAN_CYCLES: if (data[31:24] !== 8'd0) fail($sformatf("SCAN_CYCLES reads %h", data));
      default: if ($isunknown(data)) fail($sformatf("0x%03h reads %h", address, data));
    endcase
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    axil_read(address, data);
    if (data !== expected)
      fail($sformatf("%s reads %0d (0x%h), expected %0d", what, data, data, expected));
  endtask

  // STATUS rules
  int expected_slot = -1;
  int last_channel = 0;
  int last_pass = 0;

  task automatic check_status(input logic [31:0] value);
    longint unsigned taken;
    int passes;
    taken = last_read_edge;
    if (value[31:8] !== 24'd0)
      fail($sformatf("STATUS reads %h, bits above 7 set", value));
    if (core_reset_by_axil_edge[8'(taken)] == core_reset_by_axil_edge[8'(taken - 1)]
        && core_reset_by_axil_edge[8'(taken)] == core_reset_by_axil_edge[8'(taken - 2)]
        && value[0] !== core_reset_by_axil_edge[8'(taken)])
      fail($sformatf("STATUS.CORE_IN_RESET reads %b", value[0]));
    if (value[0] && value[1])
      fail("STATUS shows BUSY in core reset");
    if (!value[1]) begin
      if (value[7:2] !== 6'd0)
        fail($sformatf("STATUS reads %h, slot, channel or pass set while idle", value));
      return;
    end
    passes = setting_passes >= 1 && setting_passes <= 5 ? setting_passes : 5;
    if (value[7:5] < 1 || value[7:5] > passes)
      fail($sformatf("STATUS pass %0d outside 1 to %0d", value[7:5], passes));
    if (expected_slot >= 0 && value[3:2] != expected_slot[1:0])
      fail($sformatf("STATUS slot %0d, expected %0d", value[3:2], expected_slot));
    if (value[4] < last_channel || (value[4] == last_channel && value[7:5] < last_pass))
      fail($sformatf("STATUS went back from channel %0d pass %0d to channel %0d pass %0d",
                     last_channel, last_pass, value[4], value[7:5]));
    last_channel = value[4];
    last_pass = value[7:5];
  endtask

  function automatic void new_window(input int slot);
    expected_slot = slot;
    last_channel = 0;
    last_pass = 0;
  endfunction

  // Register checks
  task automatic check_configuration();
    logic [31:0] data;
    axil_read(ADDR_ID, data);
    axil_read(ADDR_CTRL, data);
    axil_read(ADDR_THRESHOLD, data);
    axil_read(ADDR_METRIC_SHIFT, data);
    axil_read(ADDR_COMMAND, data);
  endtask

  task automatic check_counters_zero();
    read_expect(ADDR_WINDOWS_DONE, 0, "WINDOWS_DONE");
    read_expect(ADDR_WINDOWS_ABANDONED, 0, "WINDOWS_ABANDONED");
    read_expect(ADDR_MESSAGES_SENT, 0, "MESSAGES_SENT");
    read_expect(ADDR_CRC_FAILURES, 0, "CRC_FAILURES");
    read_expect(ADDR_REPEATS, 0, "REPEATS");
    read_expect(ADDR_CANDIDATES, 0, "CANDIDATES");
    read_expect(ADDR_SCAN_CYCLES, 0, "SCAN_CYCLES");
  endtask

  task automatic check_model_counts();
    string name;
    logic [31:0] data;
    if (expected_count.first(name))
      do begin
        if (counter_address(name) == 12'hFFF) begin
          note({"model count ", name, " has no register"});
        end else begin
          axil_read(counter_address(name), data);
          if (data !== expected_count[name])
            fail($sformatf("%s reads %0d, the model gives %0d", name, data, expected_count[name]));
          note($sformatf("%s %0d as the model", name, data));
        end
      end while (expected_count.next(name));
  endtask

  task automatic configure();
    axil_write(ADDR_THRESHOLD, setting_threshold);
    axil_write(ADDR_METRIC_SHIFT, setting_shift);
    axil_write(ADDR_CTRL, (setting_passes << 4) | (setting_enable & 1));
    check_configuration();
  endtask

  // Reset both domains and check every register's reset value
  task automatic reset_all();
    axil_abort = 1'b1;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    release_master();
    repeat (8) @(posedge clk);

    // Release on the axil_clk phase of a run's first reset, so that a test later in a run keeps the
    // cycle timing it has alone
    @(negedge clk);
    while (axil_clk !== 1'b1)
      @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    axil_abort = 1'b0;
    timing_origin = clk_edge;
    timing_first_message = timing_message;
    model_ctrl = 32'h50;
    model_threshold = 32'h50;
    model_shift = 32'hA;
    repeat (6) @(posedge clk);
    check_configuration();
    check_counters_zero();
    read_expect(ADDR_STATUS, 0, "STATUS after reset");
  endtask

  task automatic release_master();
    @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  // Drive the reset pins on the falling edge of clk, away from every sampling edge
  task automatic drive_core_reset(input logic level);
    @(negedge clk);
    rst_n = level;
  endtask

  task automatic drive_axil_reset(input logic level);
    @(negedge clk);
    axil_rst_n = level;
  endtask

  // Poll the counters until a window count is reached, checking STATUS meanwhile
  task automatic wait_windows(input int done, input int abandoned, input longint unsigned cycle_limit);
    logic [31:0] done_now;
    logic [31:0] abandoned_now;
    logic [31:0] status;
    longint unsigned start;
    start = clk_edge;
    forever begin
      axil_read(ADDR_STATUS, status);
      axil_read(ADDR_WINDOWS_DONE, done_now);
      axil_read(ADDR_WINDOWS_ABANDONED, abandoned_now);
      if (done_now > done || abandoned_now > abandoned)
        fail($sformatf("windows done %0d abandoned %0d, more than the %0d and %0d expected",
                       done_now, abandoned_now, done, abandoned));
      if (done_now == done && abandoned_now == abandoned)
        break;
      if (clk_edge - start > cycle_limit)
        fail($sformatf("windows done %0d abandoned %0d after %0d cycles, expected %0d and %0d",
                       done_now, abandoned_now, clk_edge - start, done, abandoned));
      repeat (400) @(posedge clk);
    end
    note($sformatf("windows done %0d, abandoned %0d, after %0d cycles", done, abandoned, clk_edge - start));
  endtask

  task automatic wait_idle(input longint unsigned cycle_limit);
    logic [31:0] status;
    longint unsigned start;
    start = clk_edge;
    forever begin
      axil_read(ADDR_STATUS, status);
      if (!status[1])
        break;
      if (clk_edge - start > cycle_limit)
        fail("STATUS.BUSY stays high");
      repeat (16) @(posedge clk);
    end
  endtask

  task automatic wait_busy(input longint unsigned cycle_limit);
    logic [31:0] status;
    longint unsigned start;
    start = clk_edge;
    forever begin
      axil_read(ADDR_STATUS, status);
      if (status[1])
        break;
      if (clk_edge - start > cycle_limit)
        fail("STATUS.BUSY does not rise");
    end
  endtask

  task automatic wait_messages(input int count, input longint unsigned cycle_limit);
    longint unsigned start;
    start = clk_edge;
    while (received_messages < count) begin
      if (clk_edge - start > cycle_limit)
        fail($sformatf("%0d messages received, expected %0d", received_messages, count));
      @(posedge clk);
    end
  endtask

  // Take exactly count words, with random gaps, then hold the stream
  task automatic take_words(input int count, input longint unsigned cycle_limit);
    int taken;
    longint unsigned start;
    tready_mode = 3;
    taken = 0;
    start = clk_edge;
    while (taken < count) begin
      @(negedge clk);
      m_axis_tready = 1'(draw(3) != 0);
      if (m_axis_tvalid === 1'b1 && m_axis_tready)
        taken++;
      if (clk_edge - start > cycle_limit)
        fail($sformatf("%0d of %0d words taken", taken, count));
    end
    @(negedge clk);
    m_axis_tready = 1'b0;
  endtask

  // Check that the stream stays quiet for a while
  task automatic expect_no_stream(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid high with no message expected");
    end
  endtask

  // Run every window of the case to its end and compare with the model
  task automatic run_case();
    configure();
    tready_mode = 1;
    for (int slot_start = 0; slot_start < case_length; slot_start += SLOT_SAMPLES) begin
      load_samples(slot_start, SLOT_SAMPLES);
      if (slot_start + SLOT_SAMPLES >= 3 * SLOT_SAMPLES) begin
        new_window((slot_start / SLOT_SAMPLES + 2) % 4);
        wait_windows(slot_start / SLOT_SAMPLES - 1, 0, 4_000_000);
        check_ring($sformatf("window%0d", slot_start / SLOT_SAMPLES - 1));
      end
    end
    wait_idle(1000);

    // Let the case's bursts fail on their own line before the model's count is judged
    for (int cycle = 0; cycle < 20_000 && received_messages < expected_starts.size(); cycle++)
      @(posedge clk);
    expect_no_stream(200);
    check_truth_complete();
    if (received_messages != expected_starts.size())
      fail($sformatf("%0d messages, the model gives %0d", received_messages, expected_starts.size()));
    check_model_counts();
    check_configuration();
    check_ring("end");
  endtask

  function automatic string cycles_per_offset(input logic [31:0] cycles);
    int hundredths;
    hundredths = int'((longint'(cycles) * 100 + 512) / 1024);
    return $sformatf("%0d.%02d", hundredths / 100, hundredths % 100);
  endfunction

  // Runs
  task automatic test_model_case();
    logic [31:0] value;
    run_case();
    case (test_name)
      "workload": begin
        if (received_messages != 8)
          fail($sformatf("the workload gave %0d messages, expected 8", received_messages));
        axil_read(ADDR_SCAN_CYCLES, value);
        if (value == 0)
          fail("SCAN_CYCLES is 0 after a full window");
        $display("FIGURE cycles_per_offset %s", cycles_per_offset(value));
        if (value > 40 * 1024)
          fail($sformatf("scan took %0d cycles for 1,024 offsets, more than 40 per offset", value));
      end
      "noise": begin
        read_expect(ADDR_CANDIDATES, 0, "CANDIDATES of a noise window");
        read_expect(ADDR_MESSAGES_SENT, 0, "MESSAGES_SENT of a noise window");
      end
      "saturate":
        if (received_messages != 1)
          fail($sformatf("the saturating burst gave %0d messages", received_messages));
      "table": begin
        axil_read(ADDR_CANDIDATES, value);
        if (value < 64)
          fail($sformatf("CANDIDATES %0d, the table did not fill", value));
      end
      "two_windows": begin
        if (received_messages != 1)
          fail($sformatf("the burst across two windows gave %0d messages", received_messages));
        read_expect(ADDR_WINDOWS_DONE, 2, "WINDOWS_DONE");
      end
      "collision":
        if (truth_sent.size() != 2)
          fail($sformatf("the collision case lists %0d bursts, expected 2", truth_sent.size()));
      default: ;
    endcase
  endtask

  // Drive samples first to first + count - 1 with gap idle cycles after each
  task automatic pace_samples(input int first, input int count, input int gap);
    for (int n = first; n < first + count; n++) begin
      @(negedge clk);
      drive_sample(n);
      @(negedge clk);
      idle_samples();
      repeat (gap - 1) @(negedge clk);
    end
  endtask

  // Stream slot 3 while window (0, 1) runs, timed by the messages
  // The delays count clk cycles from the first word of a message. The regenerator starts about 250
  // cycles after it and runs for about 9,100, its subtraction pass from about 8,300 for about 1,000,
  // and a decode that follows directly starts near 9,700. The samples streamed in the subtraction
  // pass make the sample writer hold some of the regenerator's reads and write-backs.
  int stream_first = 40;
  int cancel_delay = 8400;
  int cancel_count = 150;
  int cancel_gap = 4;
  int decode_delay = 9700;
  int decode_gap = 2;

  // Take up to count samples of the room left in slot 3
  task automatic stream_part(inout int next_sample, input int count, input int gap);
    if (count > case_length - next_sample)
      count = case_length - next_sample;
    if (count > 0)
      note($sformatf("streaming samples %0d to %0d, one every %0d cycles", next_sample, next_sample + count - 1, gap));
    pace_samples(next_sample, count, gap);
    next_sample += count;
  endtask

  function automatic bit same_pass(input int first, input int second);
    return expected_words[expected_starts[first]][31:28] == expected_words[expected_starts[second]][31:28];
  endfunction

  task automatic test_streaming();
    int next_sample;
    int served;
    int decode_groups;
    int decode_count;
    bit window_over;
    longint unsigned message_edge;
    void'($value$plusargs("stream_first=%d", stream_first));
    void'($value$plusargs("cancel_delay=%d", cancel_delay));
    void'($value$plusargs("cancel_count=%d", cancel_count));
    void'($value$plusargs("cancel_gap=%d", cancel_gap));
    void'($value$plusargs("decode_delay=%d", decode_delay));
    void'($value$plusargs("decode_gap=%d", decode_gap));
    if (case_length != 4 * SLOT_SAMPLES - 1)
      fail($sformatf("case has %0d samples, the run needs slot 3 one sample short", case_length));
    configure();
    tready_mode = 1;
    new_window(0);
    load_samples(0, 3 * SLOT_SAMPLES);
    next_sample = 3 * SLOT_SAMPLES;
    served = 0;
    window_over = 1'b0;

    // Share the samples left after the cancellations among the decodes that follow one directly
    decode_groups = 0;
    for (int m = 0; m + 1 < expected_starts.size(); m++)
      if (same_pass(m, m + 1))
        decode_groups++;
    decode_count = 0;
    if (decode_groups > 0)
      decode_count = (SLOT_SAMPLES - 1 - stream_first - expected_starts.size() * cancel_count) / decode_groups;

    // Stream through the first scan, then through each cancellation and the decode after it
    fork
      begin
        stream_part(next_sample, stream_first, cancel_gap);
        while (!window_over) begin
          wait (message_starts > served || window_over);
          if (window_over)
            break;
          message_edge = clk_edge;
          repeat (cancel_delay) @(posedge clk);
          stream_part(next_sample, cancel_count, cancel_gap);
          if (served + 1 < expected_starts.size() && same_pass(served, served + 1)) begin
            while (clk_edge < message_edge + decode_delay)
              @(posedge clk);
            stream_part(next_sample, decode_count, decode_gap);
          end
          served++;
        end
      end
      begin
        wait_windows(1, 0, 1_500_000);
        window_over = 1'b1;
      end
    join
    note($sformatf("window done with %0d samples of slot 3 taken", next_sample - 3 * SLOT_SAMPLES));
    check_ring("window1");

    // Fail when the streamed samples missed every subtraction pass, as after a change of the regenerator's timing
    if (regen_monitors != 0 && regen_subtraction_holds == 0)
      fail("the sample writer held no request of a subtraction pass, move cancel_delay");
    if (served != expected_starts.size())
      fail($sformatf("samples streamed after %0d messages, the model gives %0d", served, expected_starts.size()));

    // Complete the case one sample short of slot 0, so no window becomes ready
    load_samples(next_sample, case_length - next_sample);
    repeat (100) @(posedge clk);
    read_expect(ADDR_STATUS, 0, "STATUS one sample short of the next window");
    wait_messages(expected_starts.size(), 20_000);
    expect_no_stream(200);
    if (received_messages != expected_starts.size())
      fail($sformatf("%0d messages, the model gives %0d", received_messages, expected_starts.size()));
    check_model_counts();
    check_configuration();
    check_ring("end");
  endtask

  // Hold the stream, let the window reach its deadline, then cut a message with a core reset
  task automatic test_backpressure();
    logic [31:0] sent;
    logic [31:0] status;
    int words;
    configure();
    tready_mode = 2;
    new_window(0);
    load_samples(0, 3 * SLOT_SAMPLES);
    // The buffer and output register hold 33 words, so four messages of eight words fill it
    forever begin
      axil_read(ADDR_MESSAGES_SENT, sent);
      if (sent >= 4)
        break;
      if (clk_edge > 1_000_000)
        fail($sformatf("%0d messages in the buffer with the stream held", sent));
      repeat (500) @(posedge clk);
    end
    repeat (30_000) @(posedge clk);
    read_expect(ADDR_MESSAGES_SENT, 4, "MESSAGES_SENT with a full buffer");
    axil_read(ADDR_STATUS, status);
    if (!status[1])
      fail("window ended with the stream held");
    note($sformatf("decoding stalled with %0d messages in the buffer, at channel %0d pass %0d", sent, status[4], status[7:5]));

    // Reach the deadline with samples of slot 3
    load_samples(0, SLOT_SAMPLES);
    new_window(1);
    repeat (20) @(posedge clk);
    read_expect(ADDR_WINDOWS_ABANDONED, 1, "WINDOWS_ABANDONED after the deadline");
    read_expect(ADDR_WINDOWS_DONE, 0, "WINDOWS_DONE after the deadline");
    read_expect(ADDR_MESSAGES_SENT, sent, "MESSAGES_SENT after the deadline");

    // Release the stream, every buffered message leaves whole
    words = 3;
    for (int m = 0; m < sent - 1; m++)
      words += expected_lengths[m];
    take_words(words, 5_000);
    if (received_messages != sent - 1)
      fail($sformatf("%0d messages before the cut, expected %0d", received_messages, sent - 1));

    // Cut the last message with a core reset
    drive_core_reset(1'b0);
    repeat (6) @(posedge clk);
    drive_core_reset(1'b1);
    repeat (4) @(posedge clk);
    if (cut_messages != 1)
      fail($sformatf("%0d messages cut by the core reset, expected 1", cut_messages));
    if (received_messages != sent - 1)
      fail($sformatf("%0d whole messages before the cut, expected %0d", received_messages, sent - 1));
    expect_no_stream(500);
    read_expect(ADDR_WINDOWS_ABANDONED, 1, "WINDOWS_ABANDONED after the core reset");
    read_expect(ADDR_MESSAGES_SENT, sent, "MESSAGES_SENT after the core reset");
    read_expect(ADDR_STATUS, 0, "STATUS after the core reset");
  endtask

  // Samples and registers around a core reset
  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] scan_cycles;
    configure();
    tready_mode = 1;
    new_window(0);
    load_samples(0, 3 * SLOT_SAMPLES);

    // Stop the message after its third word
    take_words(3, 3_000_000);
    axil_read(ADDR_SCAN_CYCLES, scan_cycles);
    if (scan_cycles == 0)
      fail("SCAN_CYCLES is 0 after a scan");

    // Wait for the count, as words may leave before the message is complete in the buffer
    data = 0;
    for (int poll = 0; poll < 200 && data != 1; poll++)
      axil_read(ADDR_MESSAGES_SENT, data);
    if (data != 1)
      fail($sformatf("MESSAGES_SENT %0d with the message in the buffer", data));

    // Reset the core with samples and register traffic going, a CLEAR_COUNTERS performed on the edge before
    fork
      load_samples(0, 60);
      axil_write_raw(ADDR_COMMAND, 32'h1, 4'h1, 0, 0, 0, response);
      begin
        before_axil_edge();
        @(posedge axil_clk);
        drive_core_reset(1'b0);
      end
    join
    if (core_reset_by_axil_edge[8'(last_write_edge)] || !core_reset_by_axil_edge[8'(last_write_edge + 1)])
      fail("COMMAND write not performed on the last edge before the core reset");
    if (response !== OKAY)
      fail($sformatf("COMMAND write on the edge before the core reset answered %b", response));
    note("COMMAND write performed on the last edge before the core reset answered OKAY");
    read_expect(ADDR_MESSAGES_SENT, 0, "MESSAGES_SENT after a clear");
    read_expect(ADDR_STATUS, 32'h1, "STATUS in core reset");
    read_expect(ADDR_SCAN_CYCLES, 0, "SCAN_CYCLES in core reset");
    axil_write_raw(ADDR_COMMAND, 32'h3, 4'hF, 0, 1, 1, response);
    if (response !== SLVERR)
      fail($sformatf("COMMAND write in core reset answered %b", response));
    axil_write(ADDR_THRESHOLD, setting_threshold);
    axil_write(ADDR_CTRL, (setting_passes << 4) | 1);
    if (cut_messages != 1)
      fail("the message was not cut by the core reset");
    read_expect(ADDR_WINDOWS_ABANDONED, 0, "WINDOWS_ABANDONED in core reset");
    read_expect(ADDR_WINDOWS_DONE, 0, "WINDOWS_DONE in core reset");

    // Release right after an AXI edge and clear on the first edge on which the core runs
    @(posedge axil_clk);
    drive_core_reset(1'b1);
    axil_write_raw(ADDR_COMMAND, 32'h1, 4'hF, 0, 0, 0, response);
    if (core_reset_by_axil_edge[8'(last_write_edge)] || !core_reset_by_axil_edge[8'(last_write_edge - 1)])
      fail("COMMAND write not performed on the first edge after the core reset");
    if (response !== OKAY)
      fail($sformatf("COMMAND write on the first edge after the core reset answered %b", response));
    note("COMMAND write performed on the first edge after the core reset answered OKAY");
    if (response == OKAY)
      check_counters_zero();

    // No sample was taken in reset, so the window needs 3,072 new ones
    tready_mode = 0;
    expected_starts.delete();
    received_messages = 0;
    new_window(0);
    load_samples(0, 3 * SLOT_SAMPLES - 1);
    repeat (100) @(posedge clk);
    read_expect(ADDR_STATUS, 0, "STATUS one sample short of a window");
    load_samples(3 * SLOT_SAMPLES - 1, 1);
    wait_busy(200);

    // Skip the window, then check that a skip with no window does nothing
    axil_write(ADDR_COMMAND, 32'h2);
    wait_idle(200);
    read_expect(ADDR_WINDOWS_ABANDONED, 1, "WINDOWS_ABANDONED after SKIP_WINDOW");
    axil_write(ADDR_COMMAND, 32'h2);
    repeat (50) @(posedge clk);
    read_expect(ADDR_WINDOWS_ABANDONED, 1, "WINDOWS_ABANDONED after SKIP_WINDOW with no window");
    read_expect(ADDR_WINDOWS_DONE, 0, "WINDOWS_DONE after SKIP_WINDOW");
    expect_no_stream(100);
  endtask

  // Register reset with the core running
  task automatic test_axil_reset();
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] scan_cycles;
    configure();
    tready_mode = 1;
    new_window(0);
    load_samples(0, 3 * SLOT_SAMPLES);
    wait_busy(200);

    // Wait for channel 1, so that a scan has been measured
    do begin
      axil_read(ADDR_STATUS, data);
      if (clk_edge > 300_000)
        fail("channel 1 not reached");
      repeat (200) @(posedge clk);
    end while (data[4] !== 1'b1);
    axil_read(ADDR_SCAN_CYCLES, scan_cycles);
    if (scan_cycles == 0)
      fail("SCAN_CYCLES is 0 after the scan of channel 0");

    // Reset the register port with a read and a write outstanding
    fork
      axil_read_raw(ADDR_ID, 40, data, response);
      axil_write_raw(ADDR_THRESHOLD, 32'h33, 4'hF, 0, 2, 40, response);
      begin
        repeat (5) @(posedge axil_clk);
        drive_axil_reset(1'b0);
        axil_abort = 1'b1;
      end
    join
    release_master();
    repeat (4) @(posedge axil_clk);
    model_ctrl = 32'h50;
    model_threshold = 32'h50;
    model_shift = 32'hA;

    // Present a read and a write on the first edge after the release
    drive_axil_reset(1'b1);
    axil_abort = 1'b0;
    fork
      axil_read(ADDR_CTRL, data);
      axil_write(ADDR_METRIC_SHIFT, 32'h7);
    join
    note($sformatf("first access after the register reset, read taken on edge %0d", last_read_edge));
    read_expect(ADDR_SCAN_CYCLES, 0, "SCAN_CYCLES after the register reset");
    read_expect(ADDR_THRESHOLD, 32'h50, "THRESHOLD after the register reset");
    axil_write(ADDR_METRIC_SHIFT, 32'hA);
    read_expect(ADDR_WINDOWS_DONE, 0, "WINDOWS_DONE after the register reset");
    read_expect(ADDR_WINDOWS_ABANDONED, 0, "WINDOWS_ABANDONED after the register reset");

    // The open window finishes with its copied settings and is counted
    wait_windows(1, 0, 2_000_000);
    axil_read(ADDR_SCAN_CYCLES, scan_cycles);
    if (scan_cycles == 0)
      fail("SCAN_CYCLES is 0 after the scan of channel 1");
    read_expect(ADDR_CANDIDATES, 0, "CANDIDATES of the noise window");
    read_expect(ADDR_MESSAGES_SENT, 0, "MESSAGES_SENT of the noise window");

    // With ENABLE back at 0, the next window is counted nowhere
    new_window(1);
    load_samples(0, SLOT_SAMPLES);
    repeat (300) @(posedge clk);
    read_expect(ADDR_STATUS, 0, "STATUS with ENABLE 0");
    read_expect(ADDR_WINDOWS_DONE, 1, "WINDOWS_DONE with ENABLE 0");
    read_expect(ADDR_WINDOWS_ABANDONED, 0, "WINDOWS_ABANDONED with ENABLE 0");
    expect_no_stream(100);
  endtask

  // Register port rules, writes in core reset and an overrun stream
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [1:0] response;
    logic [11:0] unmapped [6] = '{12'h018, 12'h01C, 12'h03C, 12'h040, 12'h800, 12'hFFC};

    // Read-only and unmapped addresses
    foreach (unmapped[i]) begin
      axil_read(unmapped[i], data);
      axil_write(unmapped[i], 32'hFFFF_FFFF);
    end
    axil_write(ADDR_ID, 32'h0);
    axil_write(ADDR_STATUS, 32'hFF);
    axil_write(ADDR_WINDOWS_DONE, 32'h5);
    axil_write(ADDR_SCAN_CYCLES, 32'h5);
    check_configuration();
    check_counters_zero();

    // Field widths, byte lane and low address bits
    axil_write(ADDR_CTRL, 32'hFFFF_FFFF);
    axil_write(ADDR_THRESHOLD, 32'h1234_56A7);
    axil_write(ADDR_METRIC_SHIFT, 32'hFFFF_FFE3);
    check_configuration();
    axil_write(12'h00B, 32'h21);
    axil_read(12'h009, data);
    axil_write_raw(ADDR_THRESHOLD, 32'h77, 4'hE, 0, 0, 0, response);
    if (response !== OKAY)
      fail("write with WSTRB[0] low did not answer OKAY");
    check_configuration();
    axil_write(ADDR_CTRL, 32'h0);
    axil_write(ADDR_CTRL, 32'h70);
    check_configuration();

    // Address and data apart, in both orders, with slow response handshakes
    axil_write_raw(ADDR_THRESHOLD, 32'h41, 4'h1, 0, 5, 3, response);
    model_write(ADDR_THRESHOLD, 32'h41, 4'h1, response);
    axil_write_raw(ADDR_METRIC_SHIFT, 32'h0C, 4'hF, 6, 0, 0, response);
    model_write(ADDR_METRIC_SHIFT, 32'h0C, 4'hF, response);
    axil_read_raw(ADDR_THRESHOLD, 4, data, response);
    if (data !== 32'h41 || response !== OKAY)
      fail($sformatf("THRESHOLD reads %h after a split write", data));
    check_configuration();

    // A read taken on the edge that performs a write returns the old value
    old_value = model_threshold;
    fork
      axil_write_raw(ADDR_THRESHOLD, 32'h99, 4'hF, 0, 0, 0, response);
      begin
        before_axil_edge();
        @(posedge axil_clk);
        axil_read_raw(ADDR_THRESHOLD, 0, data, response);
      end
    join
    if (last_read_edge != last_write_edge)
      fail($sformatf("the read was taken on edge %0d, the write performed on %0d", last_read_edge, last_write_edge));
    if (data !== old_value)
      fail($sformatf("read on the write edge gave %h, expected the old %h", data, old_value));
    model_write(ADDR_THRESHOLD, 32'h99, 4'hF, OKAY);
    old_value = model_threshold;
    fork
      axil_write_raw(ADDR_THRESHOLD, 32'h5A, 4'hF, 0, 0, 0, response);
      begin
        before_axil_edge();
        repeat (2) @(posedge axil_clk);
        axil_read_raw(ADDR_THRESHOLD, 0, data, response);
      end
    join
    if (last_read_edge != last_write_edge + 1)
      fail($sformatf("the read was taken on edge %0d, the write performed on %0d", last_read_edge, last_write_edge));
    if (data !== 32'h5A)
      fail($sformatf("read after the write edge gave %h, expected the new 5a", data));
    model_write(ADDR_THRESHOLD, 32'h5A, 4'hF, OKAY);
    check_configuration();

    // Writes with the core in reset
    drive_core_reset(1'b0);
    repeat (4) @(posedge axil_clk);
    axil_write(ADDR_COMMAND, 32'h1);
    axil_write(ADDR_COMMAND, 32'h2);
    axil_write(ADDR_CTRL, 32'h31);
    axil_write(ADDR_THRESHOLD, 32'h50);
    axil_write(ADDR_METRIC_SHIFT, 32'h6);
    check_configuration();
    read_expect(ADDR_STATUS, 32'h1, "STATUS in core reset");
    drive_core_reset(1'b1);
    repeat (4) @(posedge axil_clk);
    read_expect(ADDR_STATUS, 32'h0, "STATUS after core reset");

    // Stream without gaps, so every window misses its deadline
    setting_passes = 3;
    tready_mode = 0;
    new_window(-1);
    fork
      load_samples(0, 6 * SLOT_SAMPLES);
      begin
        forever begin
          axil_read(ADDR_STATUS, data);
          if (samples_since_reset >= 6 * SLOT_SAMPLES - 4)
            break;
        end
      end
    join
    repeat (20) @(posedge clk);
    read_expect(ADDR_WINDOWS_ABANDONED, 3, "WINDOWS_ABANDONED after 6,144 samples without gaps");
    read_expect(ADDR_WINDOWS_DONE, 0, "WINDOWS_DONE after 6,144 samples without gaps");
    axil_read(ADDR_STATUS, data);
    if (data[1] !== 1'b1 || data[3:2] !== 2'd3)
      fail($sformatf("STATUS %h, expected the window at slot 3 open", data));
    axil_write(ADDR_COMMAND, 32'h2);
    wait_idle(200);
    read_expect(ADDR_WINDOWS_ABANDONED, 4, "WINDOWS_ABANDONED after SKIP_WINDOW");
    axil_read(ADDR_SCAN_CYCLES, data);
    if (data !== 0)
      fail($sformatf("SCAN_CYCLES %0d with no scan of 1,024 offsets", data));
    axil_write(ADDR_COMMAND, 32'h1);
    check_counters_zero();
    expect_no_stream(100);
    if (received_messages != 0)
      fail("message from an abandoned noise stream");
  endtask

  // SKIP_WINDOW around the deadline
  // Sample last is taken on clk edge E0, an axil_clk edge, and makes the deadline abandon the open
  // window and open the next one on E2. The SKIP_WINDOW write is performed on E0 + offset, which must
  // be even, and the core takes it on the edge after.
  task automatic skip_at_deadline(input int last, input int offset);
    logic [1:0] response;
    longint unsigned performed;

    // Drive the sample offset clk edges before the edge that performs the write. The write server
    // presents the write for the axil_clk edge after next, and the edge after that performs it.
    before_axil_edge();
    fork
      axil_write_raw(ADDR_COMMAND, 32'h2, 4'hF, 0, 0, 0, response);
      begin
        repeat (4 - offset) @(negedge clk);
        drive_sample(last);
        @(negedge clk);
        idle_samples();
      end
    join

    // Check the placement, so that the run never passes by missing the edge it was meant for
    performed = clk_of_axil(last_write_edge);
    if (response !== OKAY)
      fail($sformatf("SKIP_WINDOW at the deadline answered %b", response));
    if (sample_index % 4096 != last % 4096)
      fail($sformatf("the last sample taken has ring index %0d, expected %0d", sample_index % 4096, last % 4096));
    if (performed != sample_edge + offset)
      fail($sformatf("SKIP_WINDOW performed on E0 + %0d, meant for E0 + %0d (E0 clk edge %0d)",
                     longint'(performed) - longint'(sample_edge), offset, sample_edge));
    note($sformatf("ring index %0d taken on clk edge %0d (E0), SKIP_WINDOW performed on E%0d and taken on E%0d",
                   sample_index % 4096, sample_edge, offset, offset + 1));
    repeat (40) @(posedge clk);
  endtask

  // A deadline abandon and a SKIP_WINDOW on neighbouring edges, every abandoned window counted
  task automatic test_deadline_skip();
    align_edges();
    configure();
    tready_mode = 0;

    // Open window (0, 1) with the writer entering slot 3
    new_window(0);
    load_samples(0, 3 * SLOT_SAMPLES);
    repeat (10) @(posedge clk);
    read_expect(ADDR_STATUS, 32'h22, "STATUS with window (0, 1) open");

    // Skip window (0, 1) on E1, so that window (1, 2) opens on E2 with nothing to abandon
    load_samples(3 * SLOT_SAMPLES, SLOT_SAMPLES - 1);
    skip_at_deadline(4 * SLOT_SAMPLES - 1, 0);
    new_window(1);
    read_expect(ADDR_WINDOWS_ABANDONED, 1, "WINDOWS_ABANDONED after a SKIP_WINDOW taken on E1");
    read_expect(ADDR_WINDOWS_DONE, 0, "WINDOWS_DONE after a SKIP_WINDOW taken on E1");
    read_expect(ADDR_STATUS, 32'h26, "STATUS after a SKIP_WINDOW taken on E1");

    // Abandon window (1, 2) at the deadline on E2 and skip window (2, 3) on E3
    load_samples(4 * SLOT_SAMPLES, SLOT_SAMPLES - 1);
    skip_at_deadline(5 * SLOT_SAMPLES - 1, 2);
    read_expect(ADDR_STATUS, 32'h0, "STATUS after a SKIP_WINDOW taken on E3");
    read_expect(ADDR_WINDOWS_DONE, 0, "WINDOWS_DONE after a SKIP_WINDOW taken on E3");
    read_expect(ADDR_WINDOWS_ABANDONED, 3, "WINDOWS_ABANDONED after the deadline on E2 and a SKIP_WINDOW taken on E3");

    // Open window (3, 0) with no window to abandon
    load_samples(5 * SLOT_SAMPLES, SLOT_SAMPLES);
    repeat (10) @(posedge clk);
    new_window(3);
    read_expect(ADDR_STATUS, 32'h2E, "STATUS with window (3, 0) open");
    read_expect(ADDR_WINDOWS_ABANDONED, 3, "WINDOWS_ABANDONED with window (3, 0) open");

    // Abandon window (3, 0) at the deadline on E2 and skip window (0, 1) on E5
    load_samples(6 * SLOT_SAMPLES, SLOT_SAMPLES - 1);
    skip_at_deadline(7 * SLOT_SAMPLES - 1, 4);
    read_expect(ADDR_STATUS, 32'h0, "STATUS after a SKIP_WINDOW taken on E5");
    read_expect(ADDR_WINDOWS_DONE, 0, "WINDOWS_DONE after a SKIP_WINDOW taken on E5");
    read_expect(ADDR_WINDOWS_ABANDONED, 5, "WINDOWS_ABANDONED after the deadline on E2 and a SKIP_WINDOW taken on E5");
    expect_no_stream(100);
  endtask

  // Fail unless a window ended on an edge inside its message, from one edge before the first word
  // to 250 edges after it and before the last word
  task automatic check_inside_message(input longint unsigned ended, input string what);
    if (ended + 1 < first_word_edge || ended > first_word_edge + 250 || ended >= last_word_edge)
      fail($sformatf("%s on clk edge %0d, outside the message with its first word on %0d and its last on %0d",
                     what, ended, first_word_edge, last_word_edge));
    note($sformatf("%s on clk edge %0d, %0d edges after the message's first word and %0d before its last", what,
                   ended, longint'(ended) - longint'(first_word_edge), last_word_edge - ended));
  endtask

  // Poll MESSAGES_SENT until it reaches count, which can take up to about 200 cycles after the last word
  // has left, because the framer walks all 256 levels of the burst before it completes the message
  task automatic wait_sent(input int count, input string what);
    logic [31:0] sent;
    longint unsigned start;
    start = clk_edge;
    forever begin
      axil_read(ADDR_MESSAGES_SENT, sent);
      if (sent == count)
        break;
      if (clk_edge - start > 2_000)
        fail($sformatf("MESSAGES_SENT %s reads %0d %0d cycles after the message's last word, expected %0d", what, sent,
                       clk_edge - last_word_edge, count));
      repeat (50) @(posedge clk);
    end
    note($sformatf("MESSAGES_SENT %0d %0d cycles after the message's last word", sent, clk_edge - last_word_edge));
  endtask

  // Abandon window (0, 1) by a SKIP_WINDOW taken just after the message's first word
  task automatic skip_inside_message();
    int starts;
    logic [1:0] response;
    longint unsigned taken;
    starts = message_starts;
    new_window(0);
    load_samples(0, 3 * SLOT_SAMPLES);
    wait (message_starts == starts + 1);
    axil_write_raw(ADDR_COMMAND, 32'h2, 4'hF, 0, 0, 0, response);
    if (response !== OKAY)
      fail($sformatf("SKIP_WINDOW inside the message answered %b", response));
    taken = clk_of_axil(last_write_edge) + 1;
    wait_messages(1, 2_000);
    check_inside_message(taken, "SKIP_WINDOW taken");
    wait_idle(200);
    read_expect(ADDR_WINDOWS_ABANDONED, 1, "WINDOWS_ABANDONED after a SKIP_WINDOW inside the message");
    read_expect(ADDR_WINDOWS_DONE, 0, "WINDOWS_DONE after a SKIP_WINDOW inside the message");
    wait_sent(1, "after a SKIP_WINDOW taken inside the message");
    expect_no_stream(100);
  endtask

  // Abandon window (0, 1) at its deadline just after the message's first word
  task automatic deadline_inside_message();
    int starts;
    longint unsigned abandoned;
    starts = message_starts;
    new_window(0);

    // Write slot 3 up to one sample short of the deadline while the window runs
    load_samples(0, 4 * SLOT_SAMPLES - 1);
    wait (message_starts == starts + 1);
    load_samples(4 * SLOT_SAMPLES - 1, 1);
    if (sample_index != 4 * SLOT_SAMPLES - 1)
      fail($sformatf("the last sample taken has ring index %0d, expected 4095", sample_index));
    abandoned = sample_edge + 2;
    wait_messages(1, 2_000);
    check_inside_message(abandoned, "deadline abandon");

    // Skip window (1, 2), which took the place of window (0, 1)
    new_window(1);
    read_expect(ADDR_STATUS, 32'h26, "STATUS with window (1, 2) open after the deadline");
    axil_write(ADDR_COMMAND, 32'h2);
    wait_idle(200);
    read_expect(ADDR_WINDOWS_ABANDONED, 2, "WINDOWS_ABANDONED after the deadline and a SKIP_WINDOW");
    read_expect(ADDR_WINDOWS_DONE, 0, "WINDOWS_DONE after the deadline and a SKIP_WINDOW");
    wait_sent(1, "after the deadline abandon inside the message");
    expect_no_stream(100);
  endtask

  // Messages completed after their window is abandoned, by SKIP_WINDOW or the deadline
  // +abandon_by=skip or +abandon_by=deadline runs one of the two.
  task automatic test_abandoned_message();
    string abandon_by;
    abandon_by = "both";
    void'($value$plusargs("abandon_by=%s", abandon_by));
    if (abandon_by != "both" && abandon_by != "skip" && abandon_by != "deadline")
      fail({"unknown abandon_by ", abandon_by});
    align_edges();
    configure();
    tready_mode = 0;
    if (abandon_by != "deadline")
      skip_inside_message();

    // Restart the ring and the sent list, and clear the counters
    if (abandon_by == "both") begin
      drive_core_reset(1'b0);
      repeat (6) @(posedge clk);
      drive_core_reset(1'b1);
      repeat (4) @(posedge clk);
      axil_write(ADDR_COMMAND, 32'h1);
      check_counters_zero();
      received_messages = 0;
    end
    if (abandon_by != "skip")
      deadline_inside_message();
  endtask

  // Memory self-test
  // A read taken k clk edges after the edge that performs START sees DONE exactly when k >= 62,778, the
  // core taking START one edge late and the read returning the value from before its own edge.
  localparam logic [11:0] ADDR_MBIST_COMMAND = 12'h080;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h084;
  localparam logic [11:0] ADDR_MBIST_FAIL = 12'h088;
  localparam logic [31:0] MBIST_IDLE = 32'h0;
  localparam logic [31:0] MBIST_BUSY = 32'h1;
  localparam logic [31:0] MBIST_DONE = 32'h2;
  localparam int MBIST_CYCLES = 62_776;
  localparam int MBIST_DONE_READ = (MBIST_CYCLES + 2) / 2;
  localparam logic [31:0] MBIST_INJECTED_STATUS = 32'h0000_7F06;
  localparam logic [31:0] MBIST_INJECTED_FAIL = 32'h01FF_0048;

  longint clk_axil_offset = 0;
  longint unsigned mbist_start_edge = 0;

  // Note the clk edge of an axil edge, clk edge = 2 x axil edge + offset
  task automatic align_edges();
    @(posedge axil_clk);
    @(negedge clk);
    clk_axil_offset = longint'(clk_edge) - 2 * longint'(axil_edge);
  endtask

  function automatic longint unsigned clk_of_axil(input longint unsigned axil_number);
    return longint'(2 * axil_number) + clk_axil_offset;
  endfunction

  // Read a self-test register, comparing the whole word and the response
  task automatic mbist_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] response;
    axil_read_raw(address, 0, data, response);
    if (response !== OKAY || data !== expected)
      fail($sformatf("%s reads %h/%b on axil edge %0d, expected %h/00", what, data, response, last_read_edge, expected));
  endtask

  task automatic mbist_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input logic [1:0] expected, input string what);
    logic [1:0] response;
    axil_write_raw(address, data, strobe, 0, 0, 0, response);
    if (response !== expected)
      fail($sformatf("%s answered %b, expected %b", what, response, expected));
  endtask

  // Read on a given axil edge, called on a falling clk edge
  task automatic read_on_edge(input logic [11:0] address, input longint unsigned target, input logic [31:0] expected,
                              input string what);
    while (!(axil_edge == target - 1 && axil_clk === 1'b1)) begin
      if (axil_edge >= target)
        fail($sformatf("%s: axil edge %0d already passed", what, target));
      @(negedge clk);
    end
    mbist_expect(address, expected, what);
    if (last_read_edge != target)
      fail($sformatf("%s: read taken on axil edge %0d, meant for %0d", what, last_read_edge, target));
  endtask

  // Write START where it must be refused, then check that the result stayed
  task automatic refuse_start(input logic [31:0] status, input string reason);
    mbist_write(ADDR_MBIST_COMMAND, 32'h1, 4'h1, SLVERR, {"START ", reason});
    mbist_expect(ADDR_MBIST_STATUS, status, {"MBIST_STATUS after START ", reason});
    mbist_expect(ADDR_MBIST_FAIL, 32'h0, {"MBIST_FAIL after START ", reason});
    note({"START refused ", reason});
  endtask

  // Start a test and read MBIST_STATUS on the performing edge (offset 0) or on the edge after it (offset 1)
  task automatic start_test(input string label, input int read_offset, input logic [31:0] previous,
                            input logic [31:0] command = 32'h1);
    logic [31:0] data;
    logic [1:0] write_answer;
    logic [1:0] read_answer;
    fork
      axil_write_raw(ADDR_MBIST_COMMAND, command, 4'h1, 0, 0, 0, write_answer);
      begin
        before_axil_edge();
        repeat (1 + read_offset) @(posedge axil_clk);
        axil_read_raw(ADDR_MBIST_STATUS, 0, data, read_answer);
      end
    join
    if (write_answer !== OKAY)
      fail($sformatf("START of test %s answered %b", label, write_answer));
    if (last_read_edge != last_write_edge + read_offset)
      fail($sformatf("MBIST_STATUS read on axil edge %0d, START performed on %0d", last_read_edge, last_write_edge));
    if (read_answer !== OKAY || data !== (read_offset == 0 ? previous : MBIST_BUSY))
      fail($sformatf("MBIST_STATUS reads %h/%b on the %s edge of START %s, expected %h", data, read_answer,
                     read_offset == 0 ? "performing" : "next", label, read_offset == 0 ? previous : MBIST_BUSY));
    mbist_start_edge = last_write_edge;
    note($sformatf("test %s started, START performed on axil edge %0d (clk edge %0d)", label, mbist_start_edge,
                   clk_of_axil(mbist_start_edge)));
    mbist_expect(ADDR_MBIST_STATUS, MBIST_BUSY, $sformatf("MBIST_STATUS of test %s", label));
    mbist_expect(ADDR_MBIST_FAIL, 32'h0, $sformatf("MBIST_FAIL of test %s", label));
  endtask

  // Poll a running test, then read on the edges around DONE, busy_read axil edges after START
  task automatic finish_test(input string label, input int busy_read);
    longint unsigned done_read;
    for (int edge_offset = 2_000; edge_offset < busy_read - 100; edge_offset += 2_000)
      if (mbist_start_edge + edge_offset > axil_edge + 4)
        read_on_edge(ADDR_MBIST_STATUS, mbist_start_edge + edge_offset, MBIST_BUSY,
                     $sformatf("MBIST_STATUS %0d clk cycles into test %s", 2 * edge_offset, label));
    read_on_edge(ADDR_MBIST_STATUS, mbist_start_edge + busy_read, MBIST_BUSY,
                 $sformatf("MBIST_STATUS %0d clk cycles after START of test %s", 2 * busy_read, label));
    done_read = mbist_start_edge + busy_read + 3;
    read_on_edge(ADDR_MBIST_STATUS, done_read, MBIST_DONE,
                 $sformatf("MBIST_STATUS %0d clk cycles after START of test %s", 2 * (busy_read + 3), label));
    mbist_expect(ADDR_MBIST_FAIL, 32'h0, $sformatf("MBIST_FAIL after test %s", label));
    note($sformatf("test %s: BUSY read %0d and DONE read %0d clk cycles after START, so DONE came %0d to %0d cycles after the core took it",
                   label, 2 * busy_read, 2 * (busy_read + 3), 2 * busy_read - 1, 2 * (busy_read + 3) - 2));
  endtask

  // Macro m starts 10,248 cycles after the previous one (20 x 512 + 8), the table has 64 words
  function automatic int macro_start(input int macro);
    return macro * (20 * 512 + 8);
  endfunction

  function automatic int macro_words(input int macro);
    return macro == 6 ? 64 : 512;
  endfunction

  function automatic logic [31:0] injected_status(input logic [6:0] failed);
    return MBIST_BUSY | (failed != 0 ? 32'h4 : 32'h0) | (32'(failed) << 8);
  endfunction

  // Read an injected test halfway through each macro's background 0 and its last element, then around DONE
  // The points lie thousands of cycles from the injected reads, so they need no latency beyond the drain. A
  // read on axil edge START + e sees the core as it was 2e - 2 cycles after the core took START.
  task automatic finish_injected_test(input string label, input int busy_read);
    logic [6:0] failed;
    int words;
    int cycle;
    failed = 0;
    for (int macro = 0; macro < 7; macro++) begin
      words = macro_words(macro);
      cycle = macro_start(macro) + 4 * words;
      read_on_edge(ADDR_MBIST_STATUS, mbist_start_edge + cycle / 2 + 1, injected_status(failed),
                   $sformatf("MBIST_STATUS in background 0 of macro %0d, test %s", macro, label));
      mbist_expect(ADDR_MBIST_FAIL, failed != 0 ? MBIST_INJECTED_FAIL : 32'h0,
                   $sformatf("MBIST_FAIL in background 0 of macro %0d, test %s", macro, label));
      failed[macro] = 1'b1;

      // Leave macro 6 to the read before DONE, which falls near the middle of its last element
      if (macro < 6) begin
        cycle = macro_start(macro) + 19 * words + words / 2;
        read_on_edge(ADDR_MBIST_STATUS, mbist_start_edge + cycle / 2 + 1, injected_status(failed),
                     $sformatf("MBIST_STATUS in element 5 of macro %0d, test %s", macro, label));
        mbist_expect(ADDR_MBIST_FAIL, MBIST_INJECTED_FAIL,
                     $sformatf("MBIST_FAIL in element 5 of macro %0d, test %s", macro, label));
      end
    end
    note($sformatf("test %s: MACRO_FAIL rose macro by macro, after each injected read", label));

    // Around DONE, as for a clean test
    read_on_edge(ADDR_MBIST_STATUS, mbist_start_edge + busy_read, injected_status(failed),
                 $sformatf("MBIST_STATUS %0d clk cycles after START of test %s", 2 * busy_read, label));
    read_on_edge(ADDR_MBIST_STATUS, mbist_start_edge + busy_read + 3, MBIST_INJECTED_STATUS,
                 $sformatf("MBIST_STATUS %0d clk cycles after START of test %s", 2 * (busy_read + 3), label));
    mbist_expect(ADDR_MBIST_FAIL, MBIST_INJECTED_FAIL, $sformatf("MBIST_FAIL after test %s", label));
    mbist_expect(ADDR_MBIST_STATUS, MBIST_INJECTED_STATUS, $sformatf("MBIST_STATUS after test %s", label));
    note($sformatf("test %s: DONE with MBIST_STATUS %h and MBIST_FAIL %h, read %0d and %0d clk cycles after START",
                   label, MBIST_INJECTED_STATUS, MBIST_INJECTED_FAIL, 2 * busy_read, 2 * (busy_read + 3)));
  endtask

  task automatic test_mbist();
    longint unsigned done_edge;
    longint unsigned reset_edge;
    longint unsigned first_reset_read;
    int junk;
    align_edges();

    // Reset values and accesses that do nothing
    mbist_expect(ADDR_MBIST_COMMAND, 32'h0, "MBIST_COMMAND");
    mbist_expect(ADDR_MBIST_STATUS, MBIST_IDLE, "MBIST_STATUS after reset");
    mbist_expect(ADDR_MBIST_FAIL, 32'h0, "MBIST_FAIL after reset");
    mbist_write(ADDR_MBIST_STATUS, 32'hFFFF_FFFF, 4'hF, SLVERR, "write of MBIST_STATUS");
    mbist_write(ADDR_MBIST_FAIL, 32'hFFFF_FFFF, 4'hF, SLVERR, "write of MBIST_FAIL");
    mbist_write(ADDR_MBIST_COMMAND, 32'hFFFF_FFFE, 4'hF, OKAY, "MBIST_COMMAND with bit 0 clear");
    mbist_write(ADDR_MBIST_COMMAND, 32'h1, 4'hE, OKAY, "START with WSTRB[0] low");
    repeat (20) @(posedge clk);
    mbist_expect(ADDR_MBIST_STATUS, MBIST_IDLE, "MBIST_STATUS after writes that do nothing");
    mbist_expect(ADDR_MBIST_FAIL, 32'h0, "MBIST_FAIL after writes that do nothing");
    mbist_expect(ADDR_MBIST_COMMAND, 32'h0, "MBIST_COMMAND after writes");

    // Refused with ENABLE at 1 and in core reset
    axil_write(ADDR_THRESHOLD, setting_threshold);
    axil_write(ADDR_METRIC_SHIFT, setting_shift);
    axil_write(ADDR_CTRL, (setting_passes << 4) | 1);
    refuse_start(MBIST_IDLE, "with ENABLE at 1");
    axil_write(ADDR_CTRL, setting_passes << 4);
    check_configuration();
    drive_core_reset(1'b0);
    repeat (4) @(posedge axil_clk);
    refuse_start(MBIST_IDLE, "in core reset");
    read_expect(ADDR_STATUS, 32'h1, "STATUS in core reset");
    drive_core_reset(1'b1);
    repeat (50) @(posedge clk);
    read_expect(ADDR_STATUS, 32'h0, "STATUS after the core reset");
    mbist_expect(ADDR_MBIST_STATUS, MBIST_IDLE, "MBIST_STATUS after a START refused in core reset");

    // Test A on good memories, samples before and during it
    load_samples(SLOT_SAMPLES / 2, 1_000);
    start_test("A", 1, MBIST_IDLE);
    // Mark the test for the power window
    $display("FIGURE mbist_start_ns %0d", $time);
    refuse_start(MBIST_BUSY, "with a test running");
    axil_write(ADDR_CTRL, (setting_passes << 4) | 1);
    check_configuration();
    done_edge = clk_of_axil(mbist_start_edge) + 1 + MBIST_CYCLES;
    tready_mode = 1;
    new_window(0);
    fork
      // Drive samples on every clk edge up to the one on which DONE rises, then the case from the edge after
      begin
        junk = 0;
        forever begin
          @(negedge clk);
          drive_sample(SLOT_SAMPLES / 2 + junk);
          junk++;
          if (clk_edge + 1 == done_edge) begin
            $display("FIGURE mbist_done_ns %0d", $time);
            break;
          end
        end
        note($sformatf("%0d samples driven during test A, the last on clk edge %0d", junk, done_edge));
        load_samples(0, 3 * SLOT_SAMPLES - 1);
      end
      finish_test("A", MBIST_DONE_READ - 1);
    join

    // First window after the test, one sample short and then ready
    repeat (100) @(posedge clk);
    read_expect(ADDR_STATUS, 0, "STATUS one sample short of the first window after the test");
    load_samples(3 * SLOT_SAMPLES - 1, 1);
    wait_busy(200);
    axil_write(ADDR_CTRL, setting_passes << 4);
    refuse_start(MBIST_DONE, "with a window open");
    wait_windows(1, 0, 2_000_000);
    check_ring("window1");
    wait_idle(1000);
    wait_messages(expected_starts.size(), 20_000);
    expect_no_stream(200);
    if (received_messages != expected_starts.size())
      fail($sformatf("%0d messages, the model gives %0d", received_messages, expected_starts.size()));
    if (received_messages == 0)
      fail("the case gives no message, so the window proves nothing");
    check_model_counts();
    check_configuration();
    mbist_expect(ADDR_MBIST_STATUS, MBIST_DONE, "MBIST_STATUS after the window");

    // Register reset with no test running starts none
    drive_axil_reset(1'b0);
    repeat (4) @(posedge axil_clk);
    model_ctrl = 32'h50;
    model_threshold = 32'h50;
    model_shift = 32'hA;
    drive_axil_reset(1'b1);
    mbist_expect(ADDR_MBIST_STATUS, MBIST_DONE, "MBIST_STATUS after a register reset");
    repeat (200) @(posedge clk);
    mbist_expect(ADDR_MBIST_STATUS, MBIST_DONE, "MBIST_STATUS 200 cycles after a register reset");
    mbist_expect(ADDR_MBIST_FAIL, 32'h0, "MBIST_FAIL after a register reset");
    check_configuration();
    check_counters_zero();

    // Test B stopped by a core reset, from the first clk edge in reset
    start_test("B", 0, MBIST_DONE);
    read_on_edge(ADDR_MBIST_STATUS, mbist_start_edge + 10_000, MBIST_BUSY, "MBIST_STATUS 20,000 cycles into test B");
    @(negedge clk);
    while ((clk_edge + 3 - clk_axil_offset) % 2 != 0)
      @(negedge clk);
    rst_n = 1'b0;
    reset_edge = clk_edge + 3;
    first_reset_read = (reset_edge - clk_axil_offset) / 2;
    read_on_edge(ADDR_MBIST_STATUS, first_reset_read, MBIST_IDLE, "MBIST_STATUS on the first edge in core reset");
    if (!core_reset_by_axil_edge[8'(first_reset_read)] || core_reset_by_axil_edge[8'(first_reset_read - 1)])
      fail($sformatf("axil edge %0d is not the first in core reset", first_reset_read));
    mbist_expect(ADDR_MBIST_FAIL, 32'h0, "MBIST_FAIL in core reset");
    read_expect(ADDR_STATUS, 32'h1, "STATUS in core reset");
    refuse_start(MBIST_IDLE, "in core reset during test B");
    drive_core_reset(1'b1);
    read_on_edge(ADDR_MBIST_STATUS, mbist_start_edge + MBIST_DONE_READ + 2, MBIST_IDLE,
                 "MBIST_STATUS after the end test B would have had");
    mbist_expect(ADDR_MBIST_FAIL, 32'h0, "MBIST_FAIL after the end test B would have had");
    read_expect(ADDR_STATUS, 32'h0, "STATUS after the core reset");
    note("test B stopped by the core reset, no DONE");

    // Test B2 after the core reset, the other read phase
    start_test("B2", 1, MBIST_IDLE);
    mbist_write(ADDR_MBIST_COMMAND, 32'h0, 4'hF, OKAY, "MBIST_COMMAND 0 during a test");
    mbist_write(ADDR_MBIST_STATUS, 32'h2, 4'hF, SLVERR, "write of MBIST_STATUS during a test");
    mbist_write(ADDR_MBIST_FAIL, 32'h1, 4'hF, SLVERR, "write of MBIST_FAIL during a test");
    finish_test("B2", MBIST_DONE_READ - 3);

    // Test I with INJECT, every macro fails its injected read
    start_test("I", 0, MBIST_DONE, 32'h3);
    mbist_write(ADDR_MBIST_COMMAND, 32'h3, 4'h1, SLVERR, "START with INJECT during a test");
    mbist_expect(ADDR_MBIST_STATUS, MBIST_BUSY, "MBIST_STATUS after a refused START with INJECT");
    finish_injected_test("I", MBIST_DONE_READ - 1);

    // INJECT alone starts nothing and keeps the result
    mbist_write(ADDR_MBIST_COMMAND, 32'h2, 4'hF, OKAY, "INJECT alone");
    mbist_expect(ADDR_MBIST_STATUS, MBIST_INJECTED_STATUS, "MBIST_STATUS after INJECT alone");
    repeat (20) @(posedge clk);
    mbist_expect(ADDR_MBIST_STATUS, MBIST_INJECTED_STATUS, "MBIST_STATUS 20 cycles after INJECT alone");
    mbist_expect(ADDR_MBIST_FAIL, MBIST_INJECTED_FAIL, "MBIST_FAIL after INJECT alone");
    mbist_expect(ADDR_MBIST_COMMAND, 32'h0, "MBIST_COMMAND after INJECT alone");
    note("INJECT alone answered OKAY and started nothing");

    // Test I2 without INJECT clears the result and passes, INJECT written during it is ignored
    start_test("I2", 1, MBIST_INJECTED_STATUS);
    mbist_write(ADDR_MBIST_COMMAND, 32'h2, 4'hF, OKAY, "INJECT alone during a test");
    mbist_write(ADDR_MBIST_COMMAND, 32'h3, 4'h1, SLVERR, "START with INJECT during test I2");
    finish_test("I2", MBIST_DONE_READ - 1);

    // Test C through a register reset
    start_test("C", 0, MBIST_DONE);
    read_on_edge(ADDR_MBIST_STATUS, mbist_start_edge + 8_000, MBIST_BUSY, "MBIST_STATUS before the register reset");
    drive_axil_reset(1'b0);
    repeat (4) @(posedge axil_clk);
    model_ctrl = 32'h50;
    model_threshold = 32'h50;
    model_shift = 32'hA;
    drive_axil_reset(1'b1);
    mbist_expect(ADDR_MBIST_STATUS, MBIST_BUSY, "MBIST_STATUS after a register reset during test C");
    check_configuration();
    finish_test("C", MBIST_DONE_READ - 1);
    read_expect(ADDR_STATUS, 32'h0, "STATUS after test C");
    check_counters_zero();
    expect_no_stream(100);
  endtask

  // A burst sent before a self-test and the same burst at the same ring index after it
  task automatic test_mbist_repeat();
    logic [31:0] data;
    logic [31:0] sent;
    logic [31:0] repeats;
    logic [1:0] response;
    longint unsigned start;
    configure();
    tready_mode = 1;

    // First window, the burst at ring index 700 is sent
    new_window(0);
    load_samples(0, 3 * SLOT_SAMPLES);
    wait_windows(1, 0, 1_000_000);
    wait_messages(1, 20_000);
    read_expect(ADDR_MESSAGES_SENT, 1, "MESSAGES_SENT after the first window");
    read_expect(ADDR_REPEATS, 0, "REPEATS after the first window");

    // Self-test with ENABLE at 0, polled until DONE
    axil_write(ADDR_CTRL, setting_passes << 4);
    mbist_write(ADDR_MBIST_COMMAND, 32'h1, 4'h1, OKAY, "START after the first window");
    start = clk_edge;
    do begin
      repeat (2_000) @(posedge clk);
      axil_read_raw(ADDR_MBIST_STATUS, 0, data, response);
      if (response !== OKAY || (data !== MBIST_BUSY && data !== MBIST_DONE))
        fail($sformatf("MBIST_STATUS reads %h/%b during the self-test", data, response));
      if (clk_edge - start > 2 * MBIST_CYCLES)
        fail($sformatf("no DONE %0d cycles after START", clk_edge - start));
    end while (data !== MBIST_DONE);
    mbist_expect(ADDR_MBIST_FAIL, 32'h0, "MBIST_FAIL after the self-test");
    note($sformatf("self-test DONE read %0d cycles after START", clk_edge - start));

    // The same samples from the first one after the test put the burst at ring index 700 again
    axil_write(ADDR_CTRL, (setting_passes << 4) | 1);
    received_messages = 0;
    new_window(0);
    load_samples(0, 3 * SLOT_SAMPLES);

    // Skip the rest of the window once the burst is judged
    start = clk_edge;
    do begin
      repeat (200) @(posedge clk);
      axil_read(ADDR_MESSAGES_SENT, sent);
      axil_read(ADDR_REPEATS, repeats);
      if (clk_edge - start > 400_000)
        fail($sformatf("MESSAGES_SENT %0d and REPEATS %0d %0d cycles into the first window after the self-test", sent,
                       repeats, clk_edge - start));
    end while (sent + repeats < 2);
    axil_write(ADDR_COMMAND, 32'h2);
    wait_idle(200);
    if (repeats != 0)
      fail($sformatf("REPEATS reads %0d after the self-test, the burst at ring index 700 was taken for the one sent before the test",
                     repeats));
    wait_messages(1, 2_000);
    read_expect(ADDR_MESSAGES_SENT, 2, "MESSAGES_SENT after the first window after the self-test");
    read_expect(ADDR_REPEATS, 0, "REPEATS after the first window after the self-test");
    expect_no_stream(200);
  endtask

  task automatic test_repeat();
    logic [31:0] sent;
    logic [31:0] repeats;
    configure();
    tready_mode = 1;

    // First window, the burst at ring index 1300 is sent
    new_window(0);
    load_samples(0, 3 * SLOT_SAMPLES);
    wait_windows(1, 0, 1_000_000);
    check_ring("window1");
    wait_messages(1, 20_000);
    read_expect(ADDR_MESSAGES_SENT, 1, "MESSAGES_SENT after window (0, 1)");
    read_expect(ADDR_REPEATS, 0, "REPEATS after window (0, 1)");

    // Second window, the copy at ring index 1301 is a repeat
    new_window(1);
    load_samples(3 * SLOT_SAMPLES, SLOT_SAMPLES);
    wait_windows(2, 0, 1_000_000);
    check_ring("window2");
    wait_idle(1000);
    expect_no_stream(2_000);
    axil_read(ADDR_REPEATS, repeats);
    axil_read(ADDR_MESSAGES_SENT, sent);
    if (repeats != 1 || sent != 1)
      fail($sformatf("REPEATS %0d and MESSAGES_SENT %0d after window (1, 2), the copy at ring index 1301 was not taken for the burst sent from window (0, 1)",
                     repeats, sent));
    note("the copy at ring index 1301 counted as a repeat of the burst sent from window (0, 1)");

    if (received_messages != expected_starts.size())
      fail($sformatf("%0d messages, the model gives %0d", received_messages, expected_starts.size()));
    check_model_counts();
    check_configuration();
    check_ring("end");
  endtask

  // Copies two and three samples before the bursts sent from window (0, 1)
  task automatic test_repeat_distance();
    logic [31:0] sent;
    logic [31:0] repeats;
    configure();
    tready_mode = 1;

    // Send both first bursts from window (0, 1)
    new_window(0);
    load_samples(0, 3 * SLOT_SAMPLES);
    wait_windows(1, 0, 1_000_000);
    check_ring("window1");
    wait_messages(2, 20_000);
    read_expect(ADDR_MESSAGES_SENT, 2, "MESSAGES_SENT after window (0, 1)");
    read_expect(ADDR_REPEATS, 0, "REPEATS after window (0, 1)");

    // Judge both copies in window (1, 2)
    new_window(1);
    load_samples(3 * SLOT_SAMPLES, SLOT_SAMPLES);
    wait_windows(2, 0, 1_000_000);
    check_ring("window2");
    axil_read(ADDR_REPEATS, repeats);
    axil_read(ADDR_MESSAGES_SENT, sent);
    if (repeats == 0)
      fail($sformatf("REPEATS 0 and MESSAGES_SENT %0d after window (1, 2), the copy on channel 0 at ring index 1298, two samples before the sent burst, was not taken for a repeat",
                     sent));
    if (repeats > 1)
      fail($sformatf("REPEATS %0d and MESSAGES_SENT %0d after window (1, 2), the copy on channel 1 at ring index 1297, three samples before the sent burst, was taken for a repeat",
                     repeats, sent));
    if (sent != 3)
      fail($sformatf("MESSAGES_SENT %0d after window (1, 2), expected 3", sent));
    note("the copy at ring index 1298 counted as a repeat, the one at 1297 sent again");

    wait_messages(3, 20_000);
    wait_idle(1000);
    expect_no_stream(2_000);
    if (received_messages != expected_starts.size())
      fail($sformatf("%0d messages, the model gives %0d", received_messages, expected_starts.size()));
    check_model_counts();
    check_configuration();
    check_ring("end");
  endtask

  // Copies two and three samples after the bursts, found by pass 2 of the same window
  task automatic test_repeat_window();
    logic [31:0] sent;
    logic [31:0] repeats;
    configure();
    tready_mode = 1;

    new_window(0);
    load_samples(0, 3 * SLOT_SAMPLES);
    wait_windows(1, 0, 1_000_000);
    check_ring("window1");
    axil_read(ADDR_REPEATS, repeats);
    axil_read(ADDR_MESSAGES_SENT, sent);
    if (repeats == 0)
      fail($sformatf("REPEATS 0 and MESSAGES_SENT %0d after window (0, 1), the copy on channel 0 at ring index 1302 was not taken for the burst sent in pass 1 of the same window",
                     sent));
    if (repeats > 1)
      fail($sformatf("REPEATS %0d and MESSAGES_SENT %0d after window (0, 1), the copy on channel 1 at ring index 1303, three samples after the sent burst, was taken for a repeat",
                     repeats, sent));
    if (sent != 3)
      fail($sformatf("MESSAGES_SENT %0d after window (0, 1), expected 3", sent));
    note("the copy at ring index 1302 counted as a repeat within its window, the one at 1303 sent again");

    wait_messages(3, 20_000);
    wait_idle(1000);
    expect_no_stream(2_000);
    if (received_messages != expected_starts.size())
      fail($sformatf("%0d messages, the model gives %0d", received_messages, expected_starts.size()));
    check_model_counts();
    check_configuration();
    check_ring("end");
  endtask

  // Peaks on both sides of the threshold, each within the metric of the scan's last offset
  // Channel 0 finds nothing and channel 1 runs one pass, so every candidate of the case comes from
  // channel 1's pick. CANDIDATES is read as soon as that pick has counted, before the first
  // candidate is decoded, so that a wrong count fails here and not on the later messages or timing.
  task automatic test_window_sum();
    logic [31:0] candidates;
    longint unsigned start;
    configure();
    tready_mode = 1;
    new_window(0);
    load_samples(0, 3 * SLOT_SAMPLES);
    start = clk_edge;
    do begin
      repeat (256) @(posedge clk);
      axil_read(ADDR_CANDIDATES, candidates);
    end while (candidates == 0 && received_messages == 0 && clk_edge - start < 400_000);
    if (candidates != expected_count["CANDIDATES"])
      fail($sformatf("CANDIDATES reads %0d after channel 1's pick, the model gives %0d: the case puts a peak on each side of the threshold THRESHOLD x window_sum / 2^15 within the metric of offset 2047, so a window sum that is not the exact sum of the scan's 2,048 metrics changes the count",
                     candidates, expected_count["CANDIDATES"]));
    note($sformatf("CANDIDATES %0d after channel 1's pick, %0d cycles after the last sample, as the threshold of the exact window sum gives",
                   candidates, clk_edge - start));

    wait_windows(1, 0, 1_000_000);
    check_ring("window1");
    wait_messages(expected_starts.size(), 20_000);
    wait_idle(1000);
    expect_no_stream(2_000);
    if (received_messages != expected_starts.size())
      fail($sformatf("%0d messages, the model gives %0d", received_messages, expected_starts.size()));
    check_model_counts();
    check_configuration();
    check_ring("end");
  endtask

  function automatic string case_name(input string test);
    case (test)
      "backpressure": return "workload";
      "core_reset": return "saturate";
      "axil_reset", "registers": return "noise";
      "mbist": return "saturate";
      "deadline_skip", "abandoned_message", "mbist_repeat": return "clean";
      default: return test;
    endcase
  endfunction

  // Tests of the run, +test=NAME or several names separated by commas
  function automatic void read_tests(ref string names [$]);
    string list;
    int first;
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    first = 0;
    for (int k = 0; k <= list.len(); k++)
      if (k == list.len() || list.getc(k) == ",") begin
        if (k > first)
          names.push_back(list.substr(first, k - 1));
        first = k + 1;
      end
  endfunction

  // Watchdog, about twice the cycles each test takes
  longint unsigned watchdog_cycles;

  function automatic longint unsigned watchdog_for(input string test);
    case (test)
      "workload": return 1_200_000;
      "two_windows": return 1_100_000;
      "streaming": return 1_200_000;
      "table": return 900_000;
      "collision": return 900_000;
      "saturate": return 600_000;
      "registers": return 60_000;
      "mbist": return 1_400_000;
      "deadline_skip": return 40_000;
      "abandoned_message": return 400_000;
      "mbist_repeat": return 800_000;
      "repeat": return 800_000;
      "repeat_distance": return 800_000;
      "repeat_window": return 600_000;
      "window_sum": return 450_000;
      default: return 400_000;
    endcase
  endfunction

  initial begin
    string tests [$];
    read_tests(tests);
    watchdog_cycles = 0;
    foreach (tests[t])
      watchdog_cycles += watchdog_for(tests[t]);
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    repeat (watchdog_cycles) @(posedge clk);
    if (!finished)
      fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
  end

  // Start a test later in the run from the bench state of a run's start
  task automatic restart_bench();
    tready_mode = 0;
    draw_state = DRAW_START;
    received_messages = 0;
    cut_messages = 0;
    new_window(-1);
  endtask

  task automatic run_test();
    longint unsigned start;
    start = clk_edge;
    read_case(case_name(test_name));
    read_expected(case_name(test_name));

    // Leave the self-test run out of the timing reference, its cycles are checked against the specification
    if (test_name == "mbist")
      timing_pinned = 1'b0;
    else
      read_timing();
    reset_all();
    case (test_name)
      "workload", "noise", "saturate", "table", "two_windows", "collision": test_model_case();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "axil_reset": test_axil_reset();
      "registers": test_registers();
      "streaming": test_streaming();
      "mbist": test_mbist();
      "deadline_skip": test_deadline_skip();
      "abandoned_message": test_abandoned_message();
      "mbist_repeat": test_mbist_repeat();
      "repeat": test_repeat();
      "repeat_distance": test_repeat_distance();
      "repeat_window": test_repeat_window();
      "window_sum": test_window_sum();
      default: fail({"unknown test ", test_name});
    endcase
    if (timing_pinned)
      finish_timing();
    else
      $display("NO_TIMING_REFERENCE %s", test_name);
    note($sformatf("%0d messages, %0d ring checks, %0d cycles", received_messages, ring_checks, clk_edge - start));
  endtask

  initial begin
    string tests [$];
    read_tests(tests);
    if (tests.size() == 0)
      fail("+test names no test");
    test_name = tests[0];
    void'($value$plusargs("cases=%s", case_folder));
    $timeformat(-9, 0, " ns", 0);
    note($sformatf("clk period %0.3f ns", period_ns));
    foreach (tests[t]) begin
      test_name = tests[t];
      if (t != 0)
        restart_bench();
      run_test();
    end
    finished = 1'b1;
    if (regen_monitors == 0)
      note("regenerator port not monitored, the bench has no probes");
    else
      note($sformatf("regenerator port: %0d runs, longest %0d cycles at %0d levels, write-back within %0d cycles",
                     regen_runs, regen_longest_run, regen_longest_levels, regen_slowest_write));
    $display("BENCH PASS");
    $finish;
  end

endmodule
