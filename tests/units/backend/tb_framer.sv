// Framer and message output testbench
module tb_framer;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic         abort = 1'b0;
  logic         start = 1'b0;
  logic         channel;
  logic [2:0]   pass;
  logic [11:0]  ring_start;
  logic [10:0]  metric;
  logic [15:0]  freq;
  logic         window_start = 1'b0;
  logic         lvl_valid = 1'b0;
  logic         lvl_value = 1'b0;
  logic         lvl_last = 1'b0;
  logic         frame_done;
  logic         frame_ok;
  logic         frame_new;
  logic [255:0] frame_levels;
  logic [8:0]   frame_length;
  logic         msg_valid;
  logic         msg_ready;
  logic [31:0]  msg_data;
  logic         msg_last;
  logic [5:0]   msg_free;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b0;

  golconda_framer u_framer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .abort       (abort),
    .start       (start),
    .channel     (channel),
    .pass        (pass),
    .ring_start  (ring_start),
    .metric      (metric),
    .freq        (freq),
    .window_start(window_start),
    .lvl_valid   (lvl_valid),
    .lvl_value   (lvl_value),
    .lvl_last    (lvl_last),
    .frame_done  (frame_done),
    .frame_ok    (frame_ok),
    .frame_new   (frame_new),
    .frame_levels(frame_levels),
    .frame_length(frame_length),
    .msg_valid   (msg_valid),
    .msg_ready   (msg_ready),
    .msg_data    (msg_data),
    .msg_last    (msg_last),
    .msg_free    (msg_free)
  );

  golconda_msg_out u_msg_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .msg_valid    (msg_valid),
    .msg_ready    (msg_ready),
    .msg_data     (msg_data),
    .msg_last     (msg_last),
    .msg_free     (msg_free),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

  int errors = 0;
  logic [32:0] expected [$];
  bit stall = 1'b0;
  int beats = 0;
  int blocked = 0;

  // drive tready at random, or hold it low
  always @(posedge clk) begin
    m_axis_tready <= !stall && ($urandom % 3 != 0);
  end

  // check every stream beat against the model
  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      beats++;
      if (expected.size() == 0) begin
        $display("ERROR: unexpected stream word %08x", m_axis_tdata);
        errors++;
      end else begin
        if ({m_axis_tlast, m_axis_tdata} !== expected[0]) begin
          $display("ERROR: stream word %08x last %0d, model %08x last %0d", m_axis_tdata, m_axis_tlast,
                   expected[0][31:0], expected[0][32]);
          errors++;
        end
        void'(expected.pop_front());
      end
    end
    if (rst_n && msg_valid && !msg_ready) begin
      $display("ERROR: message word offered without room");
      errors++;
    end
    if (!rst_n && m_axis_tvalid) begin
      $display("ERROR: tvalid high in reset");
      errors++;
    end
  end

  // drive stimulus just after the edge, so that gated clocks see settled inputs
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic feed(input logic [255:0] levels, input int count);
    for (int n = 0; n < count; n++) begin
      while ($urandom % 4 == 0) begin
        tick();
      end
      lvl_valid <= 1'b1;
      lvl_value <= levels[n];
      lvl_last <= (n == 255);
      tick();
      lvl_valid <= 1'b0;
      lvl_last <= 1'b0;
    end
  endtask

  task automatic pulse_start();
    start <= 1'b1;
    tick();
    start <= 1'b0;
  endtask

  initial begin
    int file;
    int cases;
    int ws, ch, ps, rs, mt, fq, st;
    logic [255:0] levels;
    int ok, is_new, length, words;
    logic [31:0] word;
    int wait_cycles;

    file = $fopen("framer.txt", "r");
    if (file == 0) begin
      $display("FAIL: framer.txt not found");
      $finish;
    end
    void'($fscanf(file, "%d", cases));
    repeat (4) tick();
    rst_n <= 1'b1;
    tick();

    for (int number = 0; number < cases; number++) begin
      void'($fscanf(file, "%h %h %h %h %h %h %h %h", ws, ch, ps, rs, mt, fq, st, levels));
      void'($fscanf(file, "%h %h %h %h", ok, is_new, length, words));
      for (int k = 0; k < words; k++) begin
        void'($fscanf(file, "%h", word));
        expected.push_back({k == words - 1, word});
      end

      repeat (ws) begin
        window_start <= 1'b1;
        tick();
        window_start <= 1'b0;
        tick();
      end
      channel <= ch[0];
      pass <= ps[2:0];
      ring_start <= rs[11:0];
      metric <= mt[10:0];
      freq <= fq[15:0];

      // abandon the first frame half way, then decode it again
      if (number == 0) begin
        pulse_start();
        feed(levels, 100);
        abort <= 1'b1;
        tick();
        abort <= 1'b0;
        tick();
      end

      stall = (st != 0);
      pulse_start();
      feed(levels, 256);

      // an abort while the message is written lets it finish, without frame_done
      if (number == 3) begin
        while (!msg_valid) begin
          tick();
        end
        abort <= 1'b1;
        tick();
        abort <= 1'b0;
        for (int k = 0; k < 400; k++) begin
          if (frame_done) begin
            $display("ERROR: frame_done after abort");
            errors++;
          end
          tick();
        end
        if (msg_valid) begin
          $display("ERROR: message not finished after abort");
          errors++;
        end
        $display("frame %0d: aborted while its message was written", number);
        continue;
      end

      // count edges from the last level to frame_done
      wait_cycles = 0;
      while (!frame_done) begin
        tick();
        wait_cycles++;
        if (stall && wait_cycles == 600) begin
          if (msg_free >= words) begin
            $display("ERROR: frame %0d waits with %0d words free", number, msg_free);
            errors++;
          end
          $display("frame %0d: waits with %0d words free for %0d", number, msg_free, words);
          blocked++;
          stall = 1'b0;
        end
        if (wait_cycles > 5000) begin
          $display("ERROR: frame %0d: no frame_done", number);
          errors++;
          break;
        end
      end
      if (ok == 0 && wait_cycles != 1 || ok != 0 && is_new == 0 && wait_cycles != 33 || is_new != 0 && st == 0 && (words == 2 ? wait_cycles != 37 : wait_cycles < 294 || wait_cycles > 295)) begin
        $display("ERROR: frame %0d: frame_done %0d edges after the last level", number, wait_cycles);
        errors++;
      end
      if (frame_ok !== ok[0] || frame_new !== is_new[0]) begin
        $display("ERROR: frame %0d: ok %0d new %0d, model ok %0d new %0d", number, frame_ok, frame_new, ok, is_new);
        errors++;
      end
      if (ok != 0 && (frame_length !== length[8:0] || frame_levels !== levels)) begin
        $display("ERROR: frame %0d: length %0d, model %0d, or levels differ", number, frame_length, length);
        errors++;
      end
      $display("frame %0d: ok %0d new %0d length %0d words %0d, done after %0d", number, frame_ok, frame_new, frame_length, words, wait_cycles);
      tick();
    end

    stall = 1'b0;
    for (int k = 0; k < 2000 && expected.size() != 0; k++) begin
      tick();
    end
    if (expected.size() != 0) begin
      $display("ERROR: %0d stream words never sent", expected.size());
      errors++;
    end
    if (blocked == 0) begin
      $display("ERROR: the message queue never filled");
      errors++;
    end
    $display("framer: %0d frames, %0d stream words, %0d waits for room", cases, beats, blocked);
    if (errors == 0) begin
      $display("PASS tb_framer");
    end else begin
      $display("FAIL tb_framer: %0d errors", errors);
    end
    $finish;
  end

endmodule
