// Unknown-state check of the top-level outputs
`timescale 1ns/1ps
module xcheck_tb;

  localparam int RESET_CYCLES = 20;
  localparam int CHECK_FROM = 12;

  // Both clocks rise together on every second clk edge
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  always #5 clk = !clk;
  always #10 axil_clk = !axil_clk;

  logic        rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [7:0]  smp_ch0_i = '0;
  logic [7:0]  smp_ch0_q = '0;
  logic [7:0]  smp_ch1_i = '0;
  logic [7:0]  smp_ch1_q = '0;
  logic        m_axis_tready = 1'b1;
  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = 4'hF;
  logic        wvalid = 1'b0;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        rready = 1'b0;

  wire  [7:0]  scan_out;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         awready;
  wire         wready;
  wire  [1:0]  bresp;
  wire         bvalid;
  wire         arready;
  wire  [31:0] rdata;
  wire  [1:0]  rresp;
  wire         rvalid;

  golconda_abd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .smp_valid     (smp_valid),
    .smp_ch0_i     (smp_ch0_i),
    .smp_ch0_q     (smp_ch0_q),
    .smp_ch1_i     (smp_ch1_i),
    .smp_ch1_q     (smp_ch1_q),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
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

  int cycles;
  int cycle = 0;
  int unknowns = 0;
  int wrong = 0;
  int accesses = 0;
  bit checking = 1'b0;

  // Report an output that is X or Z
  function automatic void expect_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $error("xcheck: %s is unknown (%0h) at clk cycle %0d", name, value, cycle);
      end
    end
  endfunction

  // Check the control outputs, and the responses and data while they are valid
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      expect_known("m_axis_tvalid", m_axis_tvalid);
      expect_known("m_axis_tlast", m_axis_tlast);
      expect_known("s_axil_awready", awready);
      expect_known("s_axil_wready", wready);
      expect_known("s_axil_bvalid", bvalid);
      expect_known("s_axil_arready", arready);
      expect_known("s_axil_rvalid", rvalid);
      if (bvalid === 1'b1) begin
        expect_known("s_axil_bresp", bresp);
      end
      if (rvalid === 1'b1) begin
        expect_known("s_axil_rresp", rresp);
        expect_known("s_axil_rdata", rdata);
      end
      if (m_axis_tvalid === 1'b1) begin
        expect_known("m_axis_tdata", m_axis_tdata);
      end
    end
  end

  // AXI4-Lite master, driving on the falling edge
  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [1:0] response);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    @(negedge axil_clk);
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wvalid = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge axil_clk);
      if (awvalid && awready === 1'b1) address_done = 1'b1;
      if (wvalid && wready === 1'b1) data_done = 1'b1;
      @(negedge axil_clk);
      if (address_done) awvalid = 1'b0;
      if (data_done) wvalid = 1'b0;
    end
    bready = 1'b1;
    do @(posedge axil_clk); while (bvalid !== 1'b1);
    if (bresp !== response) begin
      wrong++;
      $error("xcheck: write of %h to %h answered %b, expected %b", data, address, bresp, response);
    end
    @(negedge axil_clk);
    bready = 1'b0;
    accesses++;
    $display("xcheck: wrote %h to %h, response %b", data, address, bresp);
  endtask

  task automatic read_register(logic [11:0] address, logic [1:0] response, output logic [31:0] data);
    @(negedge axil_clk);
    araddr = address;
    arvalid = 1'b1;
    do @(posedge axil_clk); while (arready !== 1'b1);
    @(negedge axil_clk);
    arvalid = 1'b0;
    rready = 1'b1;
    while (rvalid !== 1'b1) @(negedge axil_clk);
    data = rdata;
    if (rresp !== response) begin
      wrong++;
      $error("xcheck: read of %h answered %b, expected %b", address, rresp, response);
    end
    @(negedge axil_clk);
    rready = 1'b0;
    accesses++;
    $display("xcheck: read %h from %h, response %b", data, address, rresp);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    read_register(address, 2'b00, data);
    if (data !== expected) begin
      wrong++;
      $error("xcheck: %h reads %h, expected %h", address, data, expected);
    end
  endtask

  // Stop a run whose accesses hang on an unknown handshake
  initial begin
    #1;
    wait (cycle > cycles + 2000);
    $fatal(1, "xcheck: FAIL, no end by clk cycle %0d", cycle);
  end

  // Feed samples and take the stream with random gaps
  initial begin
    @(posedge rst_n);
    forever begin
      @(negedge clk);
      smp_valid = $urandom_range(3) != 0;
      smp_ch0_i = 8'($urandom);
      smp_ch0_q = 8'($urandom);
      smp_ch1_i = 8'($urandom);
      smp_ch1_q = 8'($urandom);
      m_axis_tready = $urandom_range(1);
    end
  end

  initial begin
    logic [31:0] data;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 6000;
    end

    // Hold both resets, then check from the edge on which both have acted
    $display("xcheck: resets low for %0d clk cycles, outputs checked from cycle %0d", RESET_CYCLES, CHECK_FROM);
    repeat (CHECK_FROM) @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - CHECK_FROM) @(negedge clk);
    rst_n = 1'b1;
    @(negedge axil_clk);
    axil_rst_n = 1'b1;
    $display("xcheck: resets released at clk cycle %0d", cycle);

    // Access the registers
    expect_read(12'h000, 32'h474C4344);
    write_register(12'h004, 32'h0000_0051, 2'b00);
    expect_read(12'h004, 32'h0000_0051);
    write_register(12'h008, 32'h0000_0040, 2'b00);
    write_register(12'h000, 32'h0000_0001, 2'b10);
    read_register(12'h100, 2'b10, data);
    read_register(12'h014, 2'b00, data);
    write_register(12'h010, 32'h0000_0001, 2'b00);
    expect_read(12'h020, 32'h0000_0000);

    // Run on with samples flowing
    while (cycle < cycles) begin
      @(negedge clk);
      if (cycle % 200 == 0) begin
        $display("xcheck: clk cycle %0d of %0d", cycle, cycles);
      end
    end
    read_register(12'h014, 2'b00, data);

    if (unknowns == 0 && wrong == 0) begin
      $display("xcheck: PASS, %0d clk cycles, %0d accesses, no unknown output", cycle, accesses);
    end else begin
      $display("xcheck: FAIL, %0d unknown outputs, %0d wrong responses", unknowns, wrong);
    end
    $finish;
  end

endmodule
