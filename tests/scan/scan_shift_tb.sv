// Scan shift testbench
`timescale 1ns/10ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 256;
  localparam int RECORD_CYCLES = 64;
  localparam int DOMAIN_CYCLES = 16;
  localparam int MIN_OVERLAP = 64;
  localparam time HALF_PERIOD = 20ns;

  // Shift clocks, both at 40 ns and in phase, each switched on and off while low
  logic tick = 1'b0;
  logic clk_on = 1'b1;
  logic axil_clk_on = 1'b1;
  wire  clk = tick & clk_on;
  wire  axil_clk = tick & axil_clk_on;
  always #HALF_PERIOD tick = !tick;

  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  wire  [31:0] m_axis_tdata;
  wire  [31:0] s_axil_rdata;
  wire  [1:0] s_axil_bresp;
  wire  [1:0] s_axil_rresp;
  wire  m_axis_tvalid;
  wire  m_axis_tlast;
  wire  s_axil_awready;
  wire  s_axil_wready;
  wire  s_axil_bvalid;
  wire  s_axil_arready;
  wire  s_axil_rvalid;

  // Hold shift mode, resets released and every functional input low
  golconda_abd dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .smp_valid     (1'b0),
    .smp_ch0_i     (8'd0),
    .smp_ch0_q     (8'd0),
    .smp_ch1_i     (8'd0),
    .smp_ch1_q     (8'd0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b0),
    .axil_clk      (axil_clk),
    .axil_rst_n    (1'b1),
    .s_axil_awaddr (12'd0),
    .s_axil_awprot (3'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (32'd0),
    .s_axil_wstrb  (4'd0),
    .s_axil_wvalid (1'b0),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (1'b0),
    .s_axil_araddr (12'd0),
    .s_axil_arprot (3'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (1'b0)
  );

  int   length [CHAINS];
  int   longest;
  int   cycles;
  int   failures;
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];
  logic [15:0] lfsr [CHAINS];
  int   misplaced [CHAINS];
  int   reported;
  logic [CHAINS-1:0] on_axil_clk;

  // Compare one flop with the bit that its record position should hold
  function automatic void check_flop(int chain, int position, logic value, string name);
    logic expected;
    expected = sent[chain][sent[chain].size() - 1 - position];
    if (value !== expected) begin
      misplaced[chain]++;
      if (reported < 10) begin
        reported++;
        $display("scan: chain %0d position %0d (%s) holds %b where its record position holds %b",
                 chain, position, name, value, expected);
      end
    end
  endfunction

  // Drive the next bit of a chain
  function automatic void shift_in(int chain);
    lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
    scan_in[chain] = lfsr[chain][0];
    sent[chain].push_back(lfsr[chain][0]);
  endfunction

  // Shift one clock's chains with the other clock stopped, reading every flop
  // on each cycle. A flop on the other clock than its chain then holds the wrong bit.
  task automatic shift_one_clock(bit axil);
    clk_on = !axil;
    axil_clk_on = axil;
    for (int n = 0; n < DOMAIN_CYCLES; n++) begin
      check_record();
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_axil_clk[chain] == axil) begin
          shift_in(chain);
        end
      end
      @(negedge tick);
    end
  endtask

  `include "scan_record.svh"

  // Count shift cycles in which an SRAM's BIST port is selected or enabled
  int bist_selected = 0;
  int bist_checks = 0;

  function automatic void check_bist_pins(logic enable, logic memory_enable, string name);
    bist_checks++;
    if (enable !== 1'b0 || memory_enable !== 1'b0) begin
      bist_selected++;
      if (bist_selected <= 10) begin
        $display("scan: %s has A_BIST_EN %b and A_BIST_MEN %b in shift", name, enable, memory_enable);
      end
    end
  endfunction

  `include "scan_bist.svh"

  // Count the bits of a chain's output that differ from its input delayed by shift
  function automatic int differences(int chain, int shift, bit invert);
    int count = 0;
    for (int n = shift; n < cycles; n++) begin
      if (seen[chain][n] !== (sent[chain][n - shift] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan: no +chain_length_%0d given", chain);
      end
      if (length[chain] < 1) begin
        $fatal(1, "scan: chain %0d has length %0d", chain, length[chain]);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      lfsr[chain] = 16'hACE1 ^ (16'(chain) * 16'h1F35);
    end
    if (!$value$plusargs("axil_clk_chains=%h", on_axil_clk)) begin
      $fatal(1, "scan: no +axil_clk_chains given");
    end
    cycles = longest + EXTRA;
    $display("scan: shifting %0d cycles through %0d chains, the longest %0d flops", cycles, CHAINS, longest);

    // Sample each output, then drive the next bit, at the falling edge. Over
    // the last cycles also read every flop against its place in the record.
    reported = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      misplaced[chain] = 0;
    end
    for (int n = 0; n < cycles; n++) begin
      @(negedge tick);
      check_bist();
      if (n >= cycles - RECORD_CYCLES) begin
        check_record();
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        shift_in(chain);
      end
      if (n % 500 == 0 && n > 0) begin
        $display("scan: cycle %0d of %0d", n, cycles);
      end
    end

    // Shift each clock's chains alone
    @(negedge tick);
    $display("scan: %0d cycles on clk alone, then %0d on axil_clk alone", DOMAIN_CYCLES, DOMAIN_CYCLES);
    shift_one_clock(1'b0);
    shift_one_clock(1'b1);
    check_record();

    // Compare each chain at its own length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int found;
      wrong = differences(chain, length[chain], 1'b0);
      if (wrong == 0 && misplaced[chain] == 0) begin
        $display("scan: chain %0d PASS, %0d flops, %0d bits checked", chain, length[chain],
                 cycles - length[chain]);
        continue;
      end
      failures++;
      if (wrong == 0) begin
        $error("scan: chain %0d FAIL, %0d flop readings out of record order or clock", chain, misplaced[chain]);
        continue;
      end

      // Look for the delay and polarity that the chain has instead
      found = 0;
      for (int shift = 1; shift < cycles - MIN_OVERLAP && found == 0; shift++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (differences(chain, shift, invert[0]) == 0) begin
            $display("scan: chain %0d output follows its input after %0d cycles%s, where the record has %0d flops",
                     chain, shift, invert ? " inverted" : "", length[chain]);
            found = 1;
            break;
          end
        end
      end
      if (found == 0) begin
        $display("scan: chain %0d output follows its input at no delay", chain);
      end
      $error("scan: chain %0d FAIL, %0d of %0d bits wrong after %0d cycles", chain, wrong,
             cycles - length[chain], length[chain]);
    end

    // Judge the BIST ports over the whole shift
    if (bist_selected == 0) begin
      $display("scan: BIST ports PASS, %0d pin readings, none selected", bist_checks);
    end else begin
      failures++;
      $error("scan: BIST ports FAIL, selected or enabled in %0d of %0d pin readings", bist_selected, bist_checks);
    end

    if (failures == 0) begin
      $display("scan: PASS, %0d chains", CHAINS);
    end else begin
      $display("scan: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
