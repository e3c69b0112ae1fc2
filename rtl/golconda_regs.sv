// AXI4-Lite registers
module golconda_regs (
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic        core_rst_n,
  input  logic        test_enable,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        ctrl_enable,
  output logic [2:0]  ctrl_max_passes,
  output logic [7:0]  ctrl_threshold,
  output logic [4:0]  ctrl_metric_shift,
  output logic        clear_toggle,
  output logic        skip_toggle,
  input  logic        busy,
  input  logic [1:0]  slot,
  input  logic        channel,
  input  logic [2:0]  pass,
  input  logic [1:0]  done_events,
  input  logic [1:0]  abandon_events,
  input  logic [1:0]  sent_events,
  input  logic [1:0]  failure_events,
  input  logic [1:0]  repeat_events,
  input  logic [7:0]  candidates_total,
  input  logic [23:0] scan_cycles
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_THRESHOLD = 10'h002;
  localparam logic [9:0] ADDRESS_METRIC_SHIFT = 10'h003;
  localparam logic [9:0] ADDRESS_COMMAND = 10'h004;
  localparam logic [9:0] ADDRESS_STATUS = 10'h005;
  localparam logic [9:0] ADDRESS_WINDOWS_DONE = 10'h008;
  localparam logic [9:0] ADDRESS_WINDOWS_ABANDONED = 10'h009;
  localparam logic [9:0] ADDRESS_MESSAGES_SENT = 10'h00A;
  localparam logic [9:0] ADDRESS_CRC_FAILURES = 10'h00B;
  localparam logic [9:0] ADDRESS_REPEATS = 10'h00C;
  localparam logic [9:0] ADDRESS_CANDIDATES = 10'h00D;
  localparam logic [9:0] ADDRESS_SCAN_CYCLES = 10'h00E;

  localparam int COUNTERS = 6;

  // Hold address and data
  logic       address_held;
  logic       data_held;
  logic [9:0] write_address;
  logic [7:0] write_data;
  logic       write_lane;
  logic       address_taken;
  logic       data_taken;
  logic       perform;
  logic       response_done;
  logic       address_held_next;
  logic       data_held_next;
  logic       bvalid_next;

  assign address_taken = s_axil_awvalid && s_axil_awready;
  assign data_taken = s_axil_wvalid && s_axil_wready;
  assign perform = address_held && data_held;
  assign response_done = s_axil_bvalid && s_axil_bready;
  assign address_held_next = address_taken || (address_held && !perform);
  assign data_held_next = data_taken || (data_held && !perform);
  assign bvalid_next = perform || (s_axil_bvalid && !response_done);

  // Decode the held write
  logic write_ctrl;
  logic write_threshold;
  logic write_metric_shift;
  logic write_command;
  logic command_refused;
  logic clear_counters;
  logic write_okay;

  assign write_ctrl = perform && write_lane && write_address == ADDRESS_CTRL;
  assign write_threshold = perform && write_lane && write_address == ADDRESS_THRESHOLD;
  assign write_metric_shift = perform && write_lane && write_address == ADDRESS_METRIC_SHIFT;
  assign command_refused = !core_rst_n;
  assign write_command = perform && write_lane && write_address == ADDRESS_COMMAND && !command_refused;
  assign clear_counters = write_command && write_data[0];
  assign write_okay = write_address == ADDRESS_CTRL
                   || write_address == ADDRESS_THRESHOLD
                   || write_address == ADDRESS_METRIC_SHIFT
                   || (write_address == ADDRESS_COMMAND && !command_refused);

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      s_axil_awready <= !address_held_next && !bvalid_next;
      s_axil_wready <= !data_held_next && !bvalid_next;
      s_axil_bvalid <= bvalid_next;
      if (perform) begin
        s_axil_bresp <= write_okay ? OKAY : SLVERR;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (address_taken) begin
      write_address <= s_axil_awaddr[11:2];
    end
    if (data_taken) begin
      write_data <= s_axil_wdata[7:0];
      write_lane <= s_axil_wstrb[0];
    end
  end

  // Update control registers and command toggles
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_max_passes <= 3'd5;
      ctrl_threshold <= 8'h50;
      ctrl_metric_shift <= 5'd10;
      clear_toggle <= 1'b0;
      skip_toggle <= 1'b0;
    end else begin
      if (write_ctrl) begin
        ctrl_enable <= write_data[0];
        ctrl_max_passes <= write_data[6:4];
      end
      if (write_threshold) begin
        ctrl_threshold <= write_data;
      end
      if (write_metric_shift) begin
        ctrl_metric_shift <= write_data[4:0];
      end
      if (write_command && write_data[0]) begin
        clear_toggle <= !clear_toggle;
      end
      if (write_command && write_data[1]) begin
        skip_toggle <= !skip_toggle;
      end
    end
  end

  // Count core events
  logic [1:0]          event_counts [COUNTERS-1];
  logic [1:0]          event_counts_seen [COUNTERS-1];
  logic [7:0]          candidates_seen;
  logic [COUNTERS-1:0] events;
  logic [31:0]         counters [COUNTERS];
  logic [7:0]          increment [COUNTERS];

  assign event_counts[0] = done_events;
  assign event_counts[1] = abandon_events;
  assign event_counts[2] = sent_events;
  assign event_counts[3] = failure_events;
  assign event_counts[4] = repeat_events;

  // The copies have no reset because they must follow the core through a register reset.
  always_ff @(posedge axil_clk) begin
    event_counts_seen <= event_counts;
    candidates_seen <= candidates_total;
  end

  // Add what the core counted since the last edge, at most two events of each kind
  always_comb begin
    for (int n = 0; n < COUNTERS - 1; n++) begin
      increment[n] = {6'd0, 2'(event_counts[n] - event_counts_seen[n])};
    end
    increment[COUNTERS-1] = candidates_total - candidates_seen;
  end

  // Count nothing while the core is in reset, because its counts return to 0 then
  always_comb begin
    for (int n = 0; n < COUNTERS; n++) begin
      events[n] = increment[n] != 8'd0 && core_rst_n;
    end
  end

  // Stop the counters' clock between events, resets and clears
  logic counter_clk;

  golconda_clock_gate u_counter_gate (
    .clk        (axil_clk),
    .enable     (|events || !axil_rst_n || clear_counters),
    .test_enable(test_enable),
    .gated_clk  (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    for (int n = 0; n < COUNTERS; n++) begin
      if (!axil_rst_n || clear_counters) begin
        counters[n] <= '0;
      end else if (events[n]) begin
        counters[n] <= counters[n] + {24'd0, increment[n]};
      end
    end
  end

  // Answer reads
  logic [9:0]  read_address;
  logic [31:0] read_value;
  logic        read_okay;
  logic        address_read;
  logic        rvalid_next;

  assign read_address = s_axil_araddr[11:2];
  assign address_read = s_axil_arvalid && s_axil_arready;
  assign rvalid_next = address_read || (s_axil_rvalid && !s_axil_rready);

  always_comb begin
    read_value = '0;
    read_okay = 1'b1;
    case (read_address)
      ADDRESS_ID: read_value = 32'h474C4344;
      ADDRESS_CTRL: read_value = {25'd0, ctrl_max_passes, 3'd0, ctrl_enable};
      ADDRESS_THRESHOLD: read_value = {24'd0, ctrl_threshold};
      ADDRESS_METRIC_SHIFT: read_value = {27'd0, ctrl_metric_shift};
      ADDRESS_COMMAND: read_value = '0;
      ADDRESS_STATUS: read_value = {24'd0, pass, channel, slot, busy, !core_rst_n};
      ADDRESS_WINDOWS_DONE: read_value = counters[0];
      ADDRESS_WINDOWS_ABANDONED: read_value = counters[1];
      ADDRESS_MESSAGES_SENT: read_value = counters[2];
      ADDRESS_CRC_FAILURES: read_value = counters[3];
      ADDRESS_REPEATS: read_value = counters[4];
      ADDRESS_CANDIDATES: read_value = counters[5];
      ADDRESS_SCAN_CYCLES: read_value = {8'd0, scan_cycles};
      default: read_okay = 1'b0;
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
      s_axil_rdata <= '0;
    end else begin
      s_axil_arready <= !rvalid_next;
      s_axil_rvalid <= rvalid_next;
      if (address_read) begin
        s_axil_rdata <= read_value;
        s_axil_rresp <= read_okay ? OKAY : SLVERR;
      end
    end
  end

endmodule
