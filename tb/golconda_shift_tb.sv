// Golconda-ABD scan shift testbench
`timescale 1ns / 1ps

module golconda_shift_tb;

  localparam int SEED = 32'h5CA7_0001;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int FILL_CYCLES = 2100;
  localparam int WINDOW_CYCLES = 2048;
  localparam int TAIL_CYCLES = 16;

  // Clocks, both pins in phase at the shift period
  real period_ns = 40.0;
  logic clk = 1'b0;
  logic axil_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      clk = 1'b1;
      axil_clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      axil_clk = 1'b0;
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
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic s_axil_awready;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;

  golconda_abd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .smp_valid      (1'b0),
    .smp_ch0_i      (8'd0),
    .smp_ch0_q      (8'd0),
    .smp_ch1_i      (8'd0),
    .smp_ch1_q      (8'd0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b0),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_axil_awaddr  (12'd0),
    .s_axil_awprot  (3'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arprot  (3'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0)
  );

  int watchdog_cycles = 10_000;
  int errors = 0;
  bit finished = 1'b0;
  int shifted = 0;
  int scan_out_changes = 0;
  logic [7:0] scan_out_last = 8'd0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s", message);
  endfunction

  // Watchdog
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    repeat (watchdog_cycles) @(posedge clk);
    if (!finished) begin
      fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
      $finish;
    end
  end

  // Count changes on the chain tails, which the RTL ties low
  always @(posedge clk) begin
    if (scan_en && scan_out != scan_out_last)
      scan_out_changes++;
    scan_out_last <= scan_out;
  end

  // Shift one cycle of random data into every chain
  task automatic shift_cycle();
    scan_in = 8'($urandom);
    @(negedge clk);
    shifted++;
  endtask

  initial begin
    string test = "shift";
    void'($value$plusargs("test=%s", test));
    if (test != "shift") begin
      fail({"unknown test ", test});
      $finish;
    end
    void'($urandom(SEED));
    $display("shift: clk and axil_clk period %0.3f ns, seed %0h", period_ns, SEED);

    // Reset both domains through their synchronizers
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    $display("shift: resets released at %0d ns", $time);

    // Check the handshake outputs that reset clears
    if (m_axis_tvalid !== 1'b0)
      fail($sformatf("m_axis_tvalid is %b after reset", m_axis_tvalid));
    if (s_axil_bvalid !== 1'b0)
      fail($sformatf("s_axil_bvalid is %b after reset", s_axil_bvalid));
    if (s_axil_rvalid !== 1'b0)
      fail($sformatf("s_axil_rvalid is %b after reset", s_axil_rvalid));

    // Enter shift
    test_mode = 1'b1;
    scan_en = 1'b1;
    $display("shift: test_mode and scan_en high at %0d ns", $time);

    // Fill every chain with random data
    repeat (FILL_CYCLES) shift_cycle();
    $display("shift: chains filled after %0d cycles", shifted);
    $display("FIGURE shift_start_ns %0d", $time);

    // Shift the power window
    for (int cycle = 1; cycle <= WINDOW_CYCLES; cycle++) begin
      shift_cycle();
      if (cycle % 512 == 0)
        $display("shift: %0d of %0d window cycles", cycle, WINDOW_CYCLES);
    end
    $display("FIGURE shift_end_ns %0d", $time);

    // Shift past the window's end
    repeat (TAIL_CYCLES) shift_cycle();
    finished = 1'b1;
    $display("shift: %0d cycles shifted, scan_out changed on %0d of them", shifted, scan_out_changes);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
