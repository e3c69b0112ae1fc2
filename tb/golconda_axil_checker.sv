// AXI4-Lite port checker
module golconda_axil_checker (
  input logic        axil_clk,
  input logic        axil_rst_n,
  input logic        awvalid,
  input logic        awready,
  input logic        wvalid,
  input logic        wready,
  input logic        bvalid,
  input logic        bready,
  input logic [1:0]  bresp,
  input logic        arvalid,
  input logic        arready,
  input logic        rvalid,
  input logic        rready,
  input logic [31:0] rdata,
  input logic [1:0]  rresp
);

  logic [1:0] pin_history = 2'b11;
  logic address_held = 1'b0;
  logic data_held = 1'b0;
  logic response_pending = 1'b0;
  logic read_pending = 1'b0;
  logic [1:0] held_bresp;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;
  logic domain_reset = 1'b0;
  logic armed = 1'b0;
  logic held_bvalid_seen = 1'b0;
  logic held_rvalid_seen = 1'b0;
  int unsigned errors = 0;

  task automatic report(input string text);
    errors++;
    $display("BENCH FAIL axil checker at %0t: %s", $time, text);
    $error("AXI4-Lite rule broken");
  endtask

  // Compare the outputs after the last edge with the predicted handshake state
  // Checks start after the first edge in reset, because the synchronizer starts unknown
  always @(posedge axil_clk) begin
    if (armed && domain_reset) begin
      if ({awready, wready, arready, bvalid, rvalid} !== 5'b00000)
        report("ready or valid high after an edge in register reset");
    end else if (armed) begin
      check_handshake();
    end
  end

  task automatic check_handshake();
    if (awready !== !address_held)
      report($sformatf("awready %b, expected %b", awready, !address_held));
    if (wready !== !data_held)
      report($sformatf("wready %b, expected %b", wready, !data_held));
    if (bvalid !== response_pending)
      report($sformatf("bvalid %b, expected %b", bvalid, response_pending));
    if (arready !== !read_pending)
      report($sformatf("arready %b, expected %b", arready, !read_pending));
    if (rvalid !== read_pending)
      report($sformatf("rvalid %b, expected %b", rvalid, read_pending));
    if (response_pending && held_bvalid_seen && bresp !== held_bresp)
      report("bresp changed while bvalid waited");
    if (read_pending && held_rvalid_seen && (rdata !== held_rdata || rresp !== held_rresp))
      report("rdata or rresp changed while rvalid waited");
  endtask

  // Predict the state after this edge, with the domain in reset from the third low sample
  always @(posedge axil_clk) begin
    pin_history <= {pin_history[0], axil_rst_n};
    domain_reset <= !pin_history[1];
    if (!pin_history[1])
      armed <= 1'b1;
    if (!pin_history[1]) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      response_pending <= 1'b0;
      read_pending <= 1'b0;
      held_bvalid_seen <= 1'b0;
      held_rvalid_seen <= 1'b0;
    end else begin
      if (response_pending) begin
        held_bvalid_seen <= 1'b1;
        held_bresp <= bresp;
        if (bready && bvalid) begin
          response_pending <= 1'b0;
          address_held <= 1'b0;
          data_held <= 1'b0;
          held_bvalid_seen <= 1'b0;
        end
      end else begin
        if (address_held && data_held)
          response_pending <= 1'b1;
        if (!address_held && awvalid && awready)
          address_held <= 1'b1;
        if (!data_held && wvalid && wready)
          data_held <= 1'b1;
      end

      if (read_pending) begin
        held_rvalid_seen <= 1'b1;
        held_rdata <= rdata;
        held_rresp <= rresp;
        if (rready && rvalid) begin
          read_pending <= 1'b0;
          held_rvalid_seen <= 1'b0;
        end
      end else if (arvalid && arready) begin
        read_pending <= 1'b1;
      end
    end
  end

  // Check the response codes
  always @(posedge axil_clk) begin
    if (armed && !domain_reset) begin
      if (bvalid === 1'b1 && !(bresp === 2'b00 || bresp === 2'b10))
        report($sformatf("bresp %b is neither OKAY nor SLVERR", bresp));
      if (rvalid === 1'b1 && !(rresp === 2'b00 || rresp === 2'b10))
        report($sformatf("rresp %b is neither OKAY nor SLVERR", rresp));
      if (rvalid === 1'b1 && rresp === 2'b10 && rdata !== 32'd0)
        report($sformatf("SLVERR read returned %h", rdata));
    end
  end

  // Hold valid and its payload until the handshake
  wire running = armed & pin_history[1] & axil_rst_n;

  assert property (@(posedge axil_clk) disable iff (!running) bvalid && !bready |=> bvalid && $stable(bresp))
    else report("bvalid dropped or bresp changed before bready");
  assert property (@(posedge axil_clk) disable iff (!running) rvalid && !rready |=> rvalid && $stable(rdata) && $stable(rresp))
    else report("rvalid dropped or read data changed before rready");

endmodule
