// Message output
module golconda_msg_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        msg_valid,
  output logic        msg_ready,
  input  logic [31:0] msg_data,
  input  logic        msg_last,
  output logic [5:0]  msg_free,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam int DEPTH = 32;

  logic [32:0] entries [DEPTH];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic        push;
  logic        has_entry;
  logic        load;
  logic [5:0]  free_after_push;
  logic [5:0]  free_after_both;

  assign msg_ready = |msg_free;
  assign push = msg_valid & msg_ready;
  assign has_entry = ~msg_free[5];

  // Use m_axis_tready only as the last select, with every other operand taken from flops.
  assign load = has_entry & (~m_axis_tvalid | m_axis_tready);
  assign free_after_push = msg_free - {5'd0, push};
  assign free_after_both = free_after_push + 6'd1;

  // Stop the storage clock between pushes, so that the word gates below it
  // and their clock wiring stay still while messages wait or leave.
  logic storage_clk;

  golconda_clock_gate u_storage_gate (
    .clk        (clk),
    .enable     (push),
    .test_enable(test_enable),
    .gated_clk  (storage_clk)
  );

  // storage
  always_ff @(posedge storage_clk) begin
    if (push) begin
      entries[write_pointer] <= {msg_last, msg_data};
    end
  end

  // pointers and room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      msg_free <= 6'(DEPTH);
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 5'd1;
      end
      msg_free <= load ? free_after_both : free_after_push;
    end
  end

  // stream register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tdata <= '0;
    end else if (load) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast <= entries[read_pointer][32];
      m_axis_tdata <= entries[read_pointer][31:0];
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

endmodule
