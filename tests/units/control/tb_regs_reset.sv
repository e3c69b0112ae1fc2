// Counters after a register reset alone
module tb_regs_reset;

  logic axil_clk = 1'b0;
  always #10 axil_clk = !axil_clk;

  logic axil_rst_n = 1'b0;
  logic core_rst_n = 1'b1;
  logic [11:0] araddr = '0;
  logic arvalid = 1'b0;
  logic rready = 1'b1;
  logic [5:0] toggles = '0;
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
    .done_toggle(toggles[0]), .abandon_toggle(toggles[1]), .sent_toggle(toggles[2]), .failure_toggle(toggles[3]),
    .repeat_toggle(toggles[4]), .candidates_toggle(toggles[5]), .candidates_added(7'd3), .scan_cycles(24'd0)
  );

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

  int failures = 0;
  logic [31:0] value;

  initial begin
    repeat (4) @(negedge axil_clk);
    axil_rst_n = 1'b1;
    repeat (4) @(negedge axil_clk);

    // Count three events in every counter
    repeat (3) begin
      @(negedge axil_clk);
      toggles = ~toggles;
      repeat (2) @(negedge axil_clk);
    end
    for (int n = 0; n < 6; n++) begin
      read_register(12'h020 + 12'(4 * n), value);
      $display("regs_reset: counter %0d reads %0d before the reset", n, value);
    end

    // Reset the register domain alone, with the core idle
    @(negedge axil_clk);
    axil_rst_n = 1'b0;
    repeat (2) @(negedge axil_clk);
    axil_rst_n = 1'b1;
    repeat (2) @(negedge axil_clk);

    for (int n = 0; n < 6; n++) begin
      read_register(12'h020 + 12'(4 * n), value);
      if (value != 0) begin
        failures++;
        $display("regs_reset: counter %0d reads %0d after a register reset, expected 0", n, value);
      end
    end
    if (failures == 0) $display("PASS regs_reset");
    else $display("FAIL regs_reset: %0d counters kept their counts", failures);
    $finish;
  end

endmodule
