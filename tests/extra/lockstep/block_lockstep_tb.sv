// Block lockstep bench
`ifndef COPY_TOP
`define COPY_TOP golconda_copy_abd
`endif

module block_lockstep_tb;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDR_METRIC_SHIFT = 12'h00C;
  localparam logic [11:0] ADDR_COMMAND = 12'h010;
  localparam logic [11:0] ADDR_FIRST_COUNTER = 12'h020;
  localparam logic [11:0] ADDR_LAST_COUNTER = 12'h038;
  localparam int SLOT_SAMPLES = 1024;

  // clocks, the register clock at half the core clock
  logic clk = 1'b0;
  logic axil_clk = 1'b0;

  initial begin
    forever begin
      clk = 1'b1;
      axil_clk = !axil_clk;
      #4.255;
      clk = 1'b0;
      #4.255;
    end
  end

  // shared inputs
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [7:0] smp_ch0_i = '0;
  logic [7:0] smp_ch0_q = '0;
  logic [7:0] smp_ch1_i = '0;
  logic [7:0] smp_ch1_q = '0;
  logic m_axis_tready = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_rready = 1'b0;

  // outputs of each instance
  logic [7:0] design_scan_out, copy_scan_out;
  logic [31:0] design_tdata, copy_tdata;
  logic design_tvalid, copy_tvalid;
  logic design_tlast, copy_tlast;
  logic design_awready, copy_awready;
  logic design_wready, copy_wready;
  logic [1:0] design_bresp, copy_bresp;
  logic design_bvalid, copy_bvalid;
  logic design_arready, copy_arready;
  logic [31:0] design_rdata, copy_rdata;
  logic [1:0] design_rresp, copy_rresp;
  logic design_rvalid, copy_rvalid;

  wire [82:0] design_out = {design_scan_out, design_tdata, design_tvalid, design_tlast, design_awready, design_wready,
                            design_bresp, design_bvalid, design_arready, design_rdata, design_rresp, design_rvalid};
  wire [82:0] copy_out = {copy_scan_out, copy_tdata, copy_tvalid, copy_tlast, copy_awready, copy_wready,
                          copy_bresp, copy_bvalid, copy_arready, copy_rdata, copy_rresp, copy_rvalid};

  golconda_abd u_design (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(design_scan_out),
    .smp_valid(smp_valid), .smp_ch0_i(smp_ch0_i), .smp_ch0_q(smp_ch0_q), .smp_ch1_i(smp_ch1_i), .smp_ch1_q(smp_ch1_q),
    .m_axis_tdata(design_tdata), .m_axis_tvalid(design_tvalid), .m_axis_tlast(design_tlast),
    .m_axis_tready(m_axis_tready), .axil_clk(axil_clk), .axil_rst_n(axil_rst_n),
    .s_axil_awaddr(s_axil_awaddr), .s_axil_awprot(3'd0), .s_axil_awvalid(s_axil_awvalid), .s_axil_awready(design_awready),
    .s_axil_wdata(s_axil_wdata), .s_axil_wstrb(4'hF), .s_axil_wvalid(s_axil_wvalid), .s_axil_wready(design_wready),
    .s_axil_bresp(design_bresp), .s_axil_bvalid(design_bvalid), .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr), .s_axil_arprot(3'd0), .s_axil_arvalid(s_axil_arvalid), .s_axil_arready(design_arready),
    .s_axil_rdata(design_rdata), .s_axil_rresp(design_rresp), .s_axil_rvalid(design_rvalid), .s_axil_rready(s_axil_rready)
  );

  `COPY_TOP u_copy (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(copy_scan_out),
    .smp_valid(smp_valid), .smp_ch0_i(smp_ch0_i), .smp_ch0_q(smp_ch0_q), .smp_ch1_i(smp_ch1_i), .smp_ch1_q(smp_ch1_q),
    .m_axis_tdata(copy_tdata), .m_axis_tvalid(copy_tvalid), .m_axis_tlast(copy_tlast),
    .m_axis_tready(m_axis_tready), .axil_clk(axil_clk), .axil_rst_n(axil_rst_n),
    .s_axil_awaddr(s_axil_awaddr), .s_axil_awprot(3'd0), .s_axil_awvalid(s_axil_awvalid), .s_axil_awready(copy_awready),
    .s_axil_wdata(s_axil_wdata), .s_axil_wstrb(4'hF), .s_axil_wvalid(s_axil_wvalid), .s_axil_wready(copy_wready),
    .s_axil_bresp(copy_bresp), .s_axil_bvalid(copy_bvalid), .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr), .s_axil_arprot(3'd0), .s_axil_arvalid(s_axil_arvalid), .s_axil_arready(copy_arready),
    .s_axil_rdata(copy_rdata), .s_axil_rresp(copy_rresp), .s_axil_rvalid(copy_rvalid), .s_axil_rready(s_axil_rready)
  );

  // own generator, so that runs repeat whatever the simulator's seed
  logic [31:0] state = 32'h6b43a9b5;

  function automatic logic [31:0] draw();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // compare every output on every falling edge of clk
  int mismatches = 0;
  longint cycles = 0;

  always @(negedge clk) begin
    cycles++;
    if (design_out !== copy_out) begin
      mismatches++;
      if (mismatches <= 5) $display("[%0t] outputs differ: design %h, copy %h", $time, design_out, copy_out);
    end
  end

  // count words and messages taken from the stream
  int words = 0;
  int messages = 0;

  always @(posedge clk) begin
    if (design_tvalid && m_axis_tready) begin
      words++;
      if (design_tlast) messages++;
    end
  end

  // hold the stream back now and then
  always @(posedge clk) begin
    m_axis_tready <= draw() % 5 != 0;
  end

  // watch the internal states that the two mutants reach
  int picker_hits = 0;
  int reset_hits = 0;
  int return_differs = 0;
  int search_differs = 0;

  // A read in the last stage of picker_read returns on the abort's own edge, where mr_rvalid is
  // cleared anyway, so only the two earlier stages and a read accepted on that edge count.
  logic read_held;

  assign read_held = u_design.u_correlator.u_bin_max.picker_read[1:0] != '0
                  || (u_design.u_correlator.u_bin_max.mr_req && u_design.u_correlator.u_bin_max.mr_ready);

  always @(negedge clk) begin
    if (u_design.abort && read_held) picker_hits++;
    if (!u_design.core_rst_n && read_held) reset_hits++;
    if (u_design.u_correlator.u_bin_max.mr_rvalid != u_copy.u_correlator.u_bin_max.mr_rvalid) return_differs++;
    if (u_design.u_demod.u_viterbi.wins != u_copy.u_demod.u_viterbi.wins) search_differs++;
  end

  // register port, ready and valid sampled between edges
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    logic address_taken;
    logic data_taken;
    @(posedge axil_clk);
    #1;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do begin
      @(negedge axil_clk);
      address_taken = s_axil_awvalid && design_awready;
      data_taken = s_axil_wvalid && design_wready;
      @(posedge axil_clk);
      #1;
      if (address_taken) s_axil_awvalid = 1'b0;
      if (data_taken) s_axil_wvalid = 1'b0;
    end while (s_axil_awvalid || s_axil_wvalid);
    s_axil_bready = 1'b1;
    do @(negedge axil_clk); while (!design_bvalid);
    @(posedge axil_clk);
    #1 s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    logic taken;
    @(posedge axil_clk);
    #1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      @(negedge axil_clk);
      taken = design_arready;
      @(posedge axil_clk);
      #1;
    end while (!taken);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    do @(negedge axil_clk); while (!design_rvalid);
    data = design_rdata;
    @(posedge axil_clk);
    #1 s_axil_rready = 1'b0;
  endtask

  // samples of the case file, repeated
  logic [7:0] samples [$][4];
  int next_sample = 0;

  task automatic load_case(input string path);
    int handle;
    string line;
    int values [4];
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("LOCKSTEP FAIL cannot open %s", path);
      $fatal(1);
    end
    while (!$feof(handle)) begin
      if ($fgets(line, handle) == 0) break;
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %d %d", values[0], values[1], values[2], values[3]) == 4) begin
        samples.push_back('{values[0][7:0], values[1][7:0], values[2][7:0], values[3][7:0]});
      end
    end
    $fclose(handle);
    $display("%0d samples from %s", samples.size(), path);
  endtask

  task automatic feed(input int count);
    for (int index = 0; index < count; index++) begin
      @(posedge clk);
      #1;
      smp_valid = 1'b1;
      {smp_ch0_i, smp_ch0_q, smp_ch1_i, smp_ch1_q} =
        {samples[next_sample][0], samples[next_sample][1], samples[next_sample][2], samples[next_sample][3]};
      next_sample = (next_sample + 1) % samples.size();
      @(posedge clk);
      #1 smp_valid = 1'b0;
    end
  endtask

  // wait for the pick step, then for a picker read being accepted, then some cycles more
  task automatic reach_pick_read(input int delay);
    @(posedge u_design.pick_start);
    @(negedge clk);
    while (!(u_design.u_correlator.u_bin_max.mr_req && u_design.u_correlator.u_bin_max.mr_ready)) @(negedge clk);
    repeat (delay) @(negedge clk);
  endtask

  task automatic wait_idle();
    repeat (16) @(negedge clk);
    while (u_design.busy) @(negedge clk);
  endtask

  int windows = 12;
  string case_path = "tests/cases/workload.case";
  logic [31:0] value;

  initial begin
    void'($value$plusargs("windows=%d", windows));
    void'($value$plusargs("case=%s", case_path));
    load_case(case_path);

    // reset both domains and set up the registers
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    axil_write(ADDR_THRESHOLD, 32'h30);
    axil_write(ADDR_METRIC_SHIFT, 32'd12);
    axil_write(ADDR_CTRL, 32'h51);

    // fill three slots, so that the first window is ready
    feed(3 * SLOT_SAMPLES);
    $display("[%0t] first window ready", $time);

    // abandon windows in their pick step, by the deadline and by SKIP_WINDOW in turn
    for (int window = 0; window < windows; window++) begin
      feed(SLOT_SAMPLES - 1);
      reach_pick_read(window % 10);
      if (window % 2 == 0) begin
        feed(1);
        $display("[%0t] window %0d abandoned at the deadline", $time, window);
      end else begin
        axil_write(ADDR_COMMAND, 32'h2);
        wait_idle();
        $display("[%0t] window %0d skipped", $time, window);
        feed(1);
      end
    end

    // let one window finish
    wait_idle();
    $display("[%0t] window finished, %0d messages so far", $time, messages);

    // Drop rst_n for one edge in the cycle that a picker read is accepted. The synchronizer delays
    // the core reset by two edges, when the read is in the middle stage of picker_read.
    feed(SLOT_SAMPLES);
    reach_pick_read(0);
    rst_n = 1'b0;
    @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (4) @(posedge clk);
    $display("[%0t] core reset in the pick step", $time);

    // decode the case from the start after the reset
    next_sample = 0;
    feed(3 * SLOT_SAMPLES);
    wait_idle();
    $display("[%0t] case window finished, %0d messages in all", $time, messages);

    // read every counter through both instances
    for (logic [11:0] address = ADDR_FIRST_COUNTER; address <= ADDR_LAST_COUNTER; address += 12'h4) begin
      axil_read(address, value);
      $display("counter 0x%03h = %0d", address, value);
    end
    repeat (8) @(posedge clk);

    $display("%0d cycles compared, %0d words in %0d messages", cycles, words, messages);
    $display("aborts with a picker read in flight %0d, core reset edges with one %0d", picker_hits, reset_hits);
    $display("picker's read return differs in %0d cycles, search differs in %0d cycles",
             return_differs, search_differs);
    if (picker_hits == 0 || reset_hits == 0) begin
      $display("LOCKSTEP FAIL no abort or core reset met a picker read");
      $fatal(1);
    end
    if (messages == 0) begin
      $display("LOCKSTEP FAIL no message was sent");
      $fatal(1);
    end
    if (mismatches != 0) begin
      $display("LOCKSTEP FAIL %0d cycles differ at the ports", mismatches);
      $fatal(1);
    end
    $display("LOCKSTEP PASS");
    $finish;
  end

endmodule
