// Top-level smoke test
module tb_top_smoke;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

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

  logic        smp_valid = 1'b0;
  logic [7:0]  smp_ch0_i = '0;
  logic [7:0]  smp_ch0_q = '0;
  logic [7:0]  smp_ch1_i = '0;
  logic [7:0]  smp_ch1_q = '0;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic [7:0]  scan_out;
  logic [11:0] awaddr;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata;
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
    .s_axil_wstrb  (4'hF),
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

  int errors = 0;

  // AXI4-Lite master, driving and sampling on the falling edge
  task automatic axil_write(logic [11:0] address, logic [31:0] data);
    logic address_go;
    logic data_go;
    @(negedge axil_clk);
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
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
    if (bresp !== 2'b00) begin
      errors++;
      $display("top smoke: write to %h answered %0d", address, bresp);
    end
    @(negedge axil_clk);
    bready = 1'b0;
  endtask

  task automatic axil_read(logic [11:0] address, output logic [31:0] data);
    @(negedge axil_clk);
    araddr = address;
    arvalid = 1'b1;
    while (!arready) @(negedge axil_clk);
    @(negedge axil_clk);
    arvalid = 1'b0;
    rready = 1'b1;
    while (!rvalid) @(negedge axil_clk);
    data = rdata;
    @(negedge axil_clk);
    rready = 1'b0;
  endtask

  int          file;
  int          count;
  int          samples;
  int          i0;
  int          q0;
  int          i1;
  int          q1;
  int          limit;
  string       line;
  string       key;
  string       text;
  string       path;
  logic [31:0] value;
  logic [31:0] setting;
  logic [31:0] ctrl;
  logic [31:0] threshold;
  logic [31:0] metric_shift;
  logic [31:0] message [$];
  string       names [6] = '{"WINDOWS_DONE", "WINDOWS_ABANDONED", "MESSAGES_SENT", "CRC_FAILURES", "REPEATS", "CANDIDATES"};

  // Print each message as the model does
  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      message.push_back(m_axis_tdata);
      if (m_axis_tlast) begin
        line = "MSG";
        foreach (message[n]) line = {line, $sformatf(" %08x", message[n])};
        $display("%s", line);
        message.delete();
      end
    end
  end

  task automatic wait_idle();
    do begin
      repeat (1000) @(posedge clk);
      axil_read(12'h014, value);
    end while (value[1]);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", path)) begin
      path = "tests/cases/noise.case";
    end
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 1 << 30;
    end
    $display("top smoke: reset");
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (8) @(posedge clk);

    axil_read(12'h000, value);
    $display("top smoke: ID %h", value);
    if (value !== 32'h474C4344) errors++;

    // Settings from the case header, then samples at one per cycle, waiting for each window
    $display("top smoke: case %s", path);
    ctrl = 32'h51;
    threshold = 32'h50;
    metric_shift = 32'd10;
    file = $fopen(path, "r");
    samples = 0;
    while (file != 0 && !$feof(file) && samples < limit) begin
      count = $fgets(line, file);
      if (count <= 0) continue;
      if (line.substr(0, 0) == "#") begin
        count = $sscanf(line, "# %s %s", key, text);
        if (count == 2) begin
          setting = (text.len() > 2 && text.substr(0, 1) == "0x") ? text.substr(2, text.len() - 1).atohex() : text.atoi();
        end
        if (count == 2 && key == "THRESHOLD") threshold = setting;
        if (count == 2 && key == "METRIC_SHIFT") metric_shift = setting;
        if (count == 2 && key == "MAX_PASSES") ctrl = {ctrl[31:7], setting[2:0], ctrl[3:0]};
        if (count == 2 && key == "ENABLE") ctrl = {ctrl[31:1], setting[0]};
        continue;
      end
      if (samples == 0) begin
        axil_write(12'h008, threshold);
        axil_write(12'h00C, metric_shift);
        axil_write(12'h004, ctrl);
      end
      count = $sscanf(line, "%d %d %d %d", i0, q0, i1, q1);
      if (count != 4) continue;
      @(negedge clk);
      smp_valid = 1'b1;
      smp_ch0_i = 8'(i0);
      smp_ch0_q = 8'(q0);
      smp_ch1_i = 8'(i1);
      smp_ch1_q = 8'(q1);
      samples++;
      if (samples >= 3072 && samples % 1024 == 0) begin
        @(negedge clk);
        smp_valid = 1'b0;
        repeat (20) @(posedge clk);
        axil_read(12'h014, value);
        $display("top smoke: %0d samples taken, STATUS %h", samples, value);
        if (value[1] !== 1'b1 && ctrl[0]) errors++;
        wait_idle();
        axil_read(12'h038, value);
        $display("top smoke: SCAN_CYCLES %0d, %0d.%02d cycles per offset", value, value / 1024, (value % 1024) * 100 / 1024);
      end
    end
    @(negedge clk);
    smp_valid = 1'b0;
    wait_idle();
    repeat (100) @(posedge clk);
    for (int n = 0; n < 6; n++) begin
      axil_read(12'h020 + 12'(4 * n), value);
      $display("COUNT %s %0d", names[n], value);
    end
    if ($isunknown({m_axis_tvalid, awready, wready, arready, bvalid, rvalid})) errors++;

    if (errors == 0) begin
      $display("PASS top_smoke");
    end else begin
      $display("FAIL top_smoke: %0d errors", errors);
    end
    $finish;
  end

endmodule
