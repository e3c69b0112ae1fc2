// Message stream checker
module golconda_stream_checker (
  input logic        clk,
  input logic        rst_n,
  input logic        tvalid,
  input logic        tready,
  input logic [31:0] tdata,
  input logic        tlast
);

  logic [1:0] pin_history = 2'b11;
  logic in_reset = 1'b0;
  logic armed = 1'b0;
  logic waiting = 1'b0;
  logic [31:0] held_data;
  logic held_last;
  int unsigned words_in_message = 0;

  task automatic report(input string text);
    $display("BENCH FAIL stream checker at %0t: %s", $time, text);
    $error("AXI4-Stream rule broken");
  endtask

  // Track the core reset state, entered on the third edge that samples the pin low.
  // Checks start after the first such edge, because the synchronizer starts unknown.
  always @(posedge clk) begin
    pin_history <= {pin_history[0], rst_n};
    in_reset <= !pin_history[1];
    if (!pin_history[1])
      armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (!armed) begin
      waiting <= 1'b0;
    end else if (in_reset) begin
      if (tvalid !== 1'b0)
        report("m_axis_tvalid high after an edge in core reset");
      waiting <= 1'b0;
      words_in_message <= 0;
    end else begin
      if (tvalid !== 1'b0 && tvalid !== 1'b1)
        report("m_axis_tvalid unknown");
      if (waiting) begin
        if (tvalid !== 1'b1)
          report("m_axis_tvalid dropped before the word was taken");
        else if (tdata !== held_data || tlast !== held_last)
          report($sformatf("word changed while waiting: %h/%b became %h/%b", held_data, held_last, tdata, tlast));
      end
      waiting <= tvalid && !tready;
      held_data <= tdata;
      held_last <= tlast;

      // Bound the message length at two header words and eight payload words
      if (tvalid && tready) begin
        if (tlast)
          words_in_message <= 0;
        else if (words_in_message == 9)
          report("message longer than ten words");
        else
          words_in_message <= words_in_message + 1;
      end
    end
  end

  // Hold valid and its payload until the handshake
  wire running = armed & pin_history[1] & rst_n;

  assert property (@(posedge clk) disable iff (!running) tvalid && !tready |=> tvalid && $stable(tdata) && $stable(tlast))
    else report("valid dropped or payload changed before ready");

endmodule
