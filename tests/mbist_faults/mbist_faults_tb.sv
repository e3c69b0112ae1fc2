// Memory self-test fault bench
`timescale 1ns/1ps
module mbist_faults_tb;

  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_MBIST_COMMAND = 12'h080;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h084;
  localparam logic [11:0] ADDR_MBIST_FAIL = 12'h088;
  localparam logic [1:0] OKAY = 2'b00;
  localparam int TEST_CYCLES = 62776;
  localparam int SPARE_CYCLES = 2000;
  localparam int POLL_CYCLES = 128;
  localparam int HANDSHAKE_CYCLES = 64;

  // Clocks, axil_clk at half rate and rising with clk
  localparam real PERIOD_NS = 8.51;
  logic clk = 1'b0;
  logic axil_clk = 1'b0;

  initial begin
    forever begin
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  longint unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic [11:0] awaddr = '0;
  logic awvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic [3:0] wstrb = '0;
  logic wvalid = 1'b0;
  logic bready = 1'b0;
  logic [11:0] araddr = '0;
  logic arvalid = 1'b0;
  logic rready = 1'b0;
  wire awready, wready, bvalid, arready, rvalid;
  wire [1:0] bresp, rresp;
  wire [31:0] rdata;
  wire [7:0] scan_out;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid, m_axis_tlast;

  // Functional mode, no samples, no stream receiver
  golconda_abd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .smp_valid     (1'b0),
    .smp_ch0_i     (8'd0),
    .smp_ch0_q     (8'd0),
    .smp_ch1_i     (8'd0),
    .smp_ch1_q     (8'd0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .axil_clk      (axil_clk),
    .axil_rst_n    (axil_rst_n),
    .s_axil_awaddr (awaddr),
    .s_axil_awprot (3'd0),
    .s_axil_awvalid(awvalid),
    .s_axil_awready(awready),
    .s_axil_wdata  (wdata),
    .s_axil_wstrb  (wstrb),
    .s_axil_wvalid (wvalid),
    .s_axil_wready (wready),
    .s_axil_bresp  (bresp),
    .s_axil_bvalid (bvalid),
    .s_axil_bready (bready),
    .s_axil_araddr (araddr),
    .s_axil_arprot (3'd0),
    .s_axil_arvalid(arvalid),
    .s_axil_arready(arready),
    .s_axil_rdata  (rdata),
    .s_axil_rresp  (rresp),
    .s_axil_rvalid (rvalid),
    .s_axil_rready (rready)
  );

  task automatic stop(input string text);
    $display("mbist-faults: FAIL, %s (cycle %0d)", text, cycle);
    $fatal(1, "mbist-faults: bench stopped");
  endtask

  // Drive on the falling edge and judge a handshake from the levels before the rising one,
  // so that a zero-delay netlist cannot race the bench.
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_taken, data_taken, taken;
    int waited = 0;
    @(negedge axil_clk);
    awaddr = address;
    wdata = data;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    while (awvalid || wvalid) begin
      address_taken = awvalid && awready === 1'b1;
      data_taken = wvalid && wready === 1'b1;
      @(negedge axil_clk);
      if (address_taken) awvalid = 1'b0;
      if (data_taken) wvalid = 1'b0;
      if (++waited > HANDSHAKE_CYCLES) stop($sformatf("write of 0x%03h not taken", address));
    end
    bready = 1'b1;
    do begin
      taken = bvalid === 1'b1;
      response = bresp;
      @(negedge axil_clk);
      if (++waited > HANDSHAKE_CYCLES) stop($sformatf("no response to the write of 0x%03h", address));
    end while (!taken);
    bready = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit taken;
    int waited = 0;
    @(negedge axil_clk);
    araddr = address;
    arvalid = 1'b1;
    do begin
      taken = arready === 1'b1;
      @(negedge axil_clk);
      if (++waited > HANDSHAKE_CYCLES) stop($sformatf("read of 0x%03h not taken", address));
    end while (!taken);
    arvalid = 1'b0;
    rready = 1'b1;
    do begin
      taken = rvalid === 1'b1;
      data = rdata;
      if (taken && rresp !== OKAY) stop($sformatf("read of 0x%03h answered %b", address, rresp));
      @(negedge axil_clk);
      if (++waited > HANDSHAKE_CYCLES) stop($sformatf("no data for the read of 0x%03h", address));
    end while (!taken);
    rready = 1'b0;
  endtask

  logic [31:0] value;
  logic [31:0] status;
  logic [31:0] fail_word;
  logic [1:0] response;
  longint unsigned started;

  initial begin
    // Reset both sides
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    $display("mbist-faults: resets released (cycle %0d)", cycle);

    // Wait for the core to leave reset
    do begin
      read_register(ADDR_STATUS, value);
      if (cycle > 200) stop($sformatf("core still in reset, STATUS 0x%08h", value));
    end while (value[0] !== 1'b0);

    // Start the test
    write_register(ADDR_MBIST_COMMAND, 32'h1, response);
    if (response !== OKAY) stop($sformatf("START answered %b", response));
    started = cycle;
    read_register(ADDR_MBIST_STATUS, value);
    if (value[0] !== 1'b1) stop($sformatf("MBIST_STATUS 0x%08h after START, BUSY is not set", value));
    $display("mbist-faults: test started (cycle %0d)", cycle);

    // Poll for DONE
    do begin
      repeat (POLL_CYCLES / 2) @(negedge axil_clk);
      read_register(ADDR_MBIST_STATUS, status);
      if (cycle - started > TEST_CYCLES + SPARE_CYCLES) stop($sformatf("no DONE, MBIST_STATUS 0x%08h", status));
    end while (status[1] !== 1'b1);

    // Read the result
    read_register(ADDR_MBIST_STATUS, status);
    read_register(ADDR_MBIST_FAIL, fail_word);
    $display("mbist-faults: result status 0x%08h fail 0x%08h after %0d cycles", status, fail_word, cycle - started);
    $finish;
  end

endmodule
