// Regenerator testbench
module tb_regen;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic               abort = 1'b0;
  logic               start = 1'b0;
  logic               channel;
  logic [1:0]         slot;
  logic [10:0]        par_offset;
  logic [1:0]         par_frac;
  logic signed [15:0] par_freq;
  logic [15:0]        par_phase;
  logic [255:0]       frame_levels;
  logic [8:0]         frame_length;
  logic               rgn_req;
  logic               rgn_channel;
  logic               rgn_write;
  logic [9:0]         rgn_word;
  logic [63:0]        rgn_wdata;
  logic               rgn_ready;
  logic               rgn_rvalid;
  logic [63:0]        rgn_rdata;
  logic               done;

  golconda_regen u_regen (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .abort       (abort),
    .start       (start),
    .channel     (channel),
    .slot        (slot),
    .par_offset  (par_offset),
    .par_frac    (par_frac),
    .par_freq    (par_freq),
    .par_phase   (par_phase),
    .frame_levels(frame_levels),
    .frame_length(frame_length),
    .rgn_req     (rgn_req),
    .rgn_channel (rgn_channel),
    .rgn_write   (rgn_write),
    .rgn_word    (rgn_word),
    .rgn_wdata   (rgn_wdata),
    .rgn_ready   (rgn_ready),
    .rgn_rvalid  (rgn_rvalid),
    .rgn_rdata   (rgn_rdata),
    .done        (done)
  );

  // ring and a slot buffer port with read latency 3
  logic [63:0] ring [2][1024];
  logic [64:0] read_pipe [3];
  int          phase_count = 0;
  logic        block_valid = 1'b0;
  logic        block_channel;
  logic        block_parity;
  int          block_percent = 50;
  int          writes = 0;
  int          cycle = 0;
  int          read_cycle [2][1024];
  int          latency;
  int          longest = 0;
  int          late = 0;

  // the sample writer takes one macro of a channel for a cycle, at most once in four cycles
  always @(posedge clk) begin
    phase_count <= (phase_count + 1) % 4;
    block_valid <= (phase_count == 3) && ($urandom % 100 < block_percent);
    block_channel <= $urandom % 2;
    block_parity <= $urandom % 2;
  end

  assign rgn_ready = !(block_valid && block_channel == rgn_channel && block_parity == rgn_word[0]);

  // measure each write-back against the read of the same word
  always @(posedge clk) begin
    cycle++;
    read_pipe[0] <= {1'b0, 64'd0};
    if (rgn_req && rgn_ready) begin
      if (rgn_write) begin
        ring[rgn_channel][rgn_word] <= rgn_wdata;
        writes++;
        latency = cycle - read_cycle[rgn_channel][rgn_word];
        if (latency > longest) begin
          longest = latency;
        end
        if (latency > 6) begin
          late++;
        end
      end else begin
        read_pipe[0] <= {1'b1, ring[rgn_channel][rgn_word]};
        read_cycle[rgn_channel][rgn_word] = cycle;
      end
    end
    read_pipe[1] <= read_pipe[0];
    read_pipe[2] <= read_pipe[1];
    {rgn_rvalid, rgn_rdata} <= read_pipe[2];
  end

  int errors = 0;

  // abandon each of the first eight runs once, at this pass, state and search index and this many
  // cycles later
  // Passes count estimate 0, search 1, final 2 and subtract 3, and states correlate 3, vector 4,
  // divide 5 and subtract 6. Burst 0 is abandoned while the CORDIC works on its first quarter,
  // and burst 1 while it writes.
  int abort_pass [8] = '{0, 3, 0, 0, 1, 1, 2, 2};
  int abort_state [8] = '{3, 6, 4, 5, 3, 4, 3, 5};
  int abort_index [8] = '{0, 0, 0, 0, 2, 4, 4, 4};
  int abort_delay [8] = '{300, 0, 2, 2, 60, 2, 60, 2};

  // drive stimulus just after the edge, so that gated clocks see settled inputs
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  initial begin
    int file;
    int bursts;
    int ch, sl, offset, frac, freq, phase, length;
    logic [255:0] levels;
    logic [63:0] expected;
    logic [63:0] other [1024];
    logic [63:0] old_word [1024];
    logic [63:0] new_word [1024];
    int written_words;
    bit changed;
    int cycles;
    int waited;
    int mismatches;

    rgn_rvalid = 1'b0;
    file = $fopen("regen.txt", "r");
    if (file == 0) begin
      $display("FAIL: regen.txt not found");
      $finish;
    end
    for (int c = 0; c < 2; c++) begin
      for (int w = 0; w < 1024; w++) begin
        void'($fscanf(file, "%h", ring[c][w]));
      end
    end
    void'($fscanf(file, "%d", bursts));
    repeat (4) tick();
    rst_n <= 1'b1;
    tick();

    for (int number = 0; number < bursts; number++) begin
      void'($fscanf(file, "%h %h %h %h %h %h %h %h", ch, sl, offset, frac, freq, phase, length, levels));
      channel <= ch[0];
      slot <= sl[1:0];
      par_offset <= offset[10:0];
      par_frac <= frac[1:0];
      par_freq <= freq[15:0];
      par_phase <= phase[15:0];
      frame_levels <= levels;
      frame_length <= length[8:0];
      block_percent = (number % 2 == 0) ? 50 : 100;
      for (int w = 0; w < 1024; w++) begin
        other[w] = ring[1 - ch][w];
        old_word[w] = ring[ch][w];
      end
      for (int w = 0; w < 1024; w++) begin
        void'($fscanf(file, "%h", new_word[w]));
      end

      // abandon a run in a pass that writes nothing, then run the burst again
      if (number < 8 && number != 1) begin
        writes = 0;
        start <= 1'b1;
        tick();
        start <= 1'b0;
        waited = 0;
        while (!(u_regen.pass_kind == 2'(abort_pass[number]) && u_regen.state == 3'(abort_state[number])
                 && u_regen.search_index == 3'(abort_index[number])) && waited < 20000) begin
          tick();
          waited++;
        end
        if (waited == 20000) begin
          $display("ERROR: burst %0d never reached pass %0d state %0d", number, abort_pass[number], abort_state[number]);
          errors++;
        end
        repeat (abort_delay[number]) tick();
        if (number == 0 && !u_regen.cordic_busy) begin
          $display("ERROR: burst 0 was not abandoned during its first quarter's CORDIC");
          errors++;
        end
        abort <= 1'b1;
        tick();
        abort <= 1'b0;
        tick();
        if (rgn_req || writes != 0) begin
          $display("ERROR: abort left a request or wrote %0d words", writes);
          errors++;
        end
        $display("burst %0d: aborted in pass %0d, state %0d, after %0d cycles", number, abort_pass[number],
                 abort_state[number], waited);
        repeat (3) tick();
      end

      // abandon the second burst in its subtraction pass, then restore the ring and run it again
      if (number == 1) begin
        writes = 0;
        start <= 1'b1;
        tick();
        start <= 1'b0;
        waited = 0;
        while (writes < 40 && waited < 40000) begin
          tick();
          waited++;
        end
        abort <= 1'b1;
        tick();
        abort <= 1'b0;
        written_words = writes;
        repeat (8) tick();
        if (rgn_req || writes > written_words + 1) begin
          $display("ERROR: abort left a request or wrote %0d more words", writes - written_words);
          errors++;
        end

        // each word is either untouched or finished, finished ones first
        changed = 1'b1;
        for (int k = 0; k < 300; k++) begin
          int w;
          w = ((offset >> 2) + 256 * sl + k) % 1024;
          if (ring[ch][w] !== new_word[w]) begin
            changed = 1'b0;
          end
          if (ring[ch][w] !== (changed ? new_word[w] : old_word[w])) begin
            $display("ERROR: word %0d after abort is neither the old nor the new value in order", w);
            errors++;
          end
        end
        for (int w = 0; w < 1024; w++) begin
          ring[ch][w] = old_word[w];
        end
        $display("burst %0d: aborted after %0d write-backs", number, writes);
        repeat (3) tick();
      end

      start <= 1'b1;
      tick();
      start <= 1'b0;
      cycles = 1;
      while (!done && cycles < 40000) begin
        tick();
        cycles++;
      end
      if (!done) begin
        $display("ERROR: burst %0d: no done", number);
        errors++;
      end
      if (cycles > 34 * length + 2000) begin
        $display("ERROR: burst %0d took %0d cycles, more than 34 x %0d + 2000", number, cycles, length);
        errors++;
      end

      mismatches = 0;
      for (int w = 0; w < 1024; w++) begin
        expected = new_word[w];
        if (ring[ch][w] !== expected) begin
          if (mismatches < 4) begin
            $display("ERROR: burst %0d word %0d: %016x, model %016x", number, w, ring[ch][w], expected);
          end
          mismatches++;
        end
        if (ring[1 - ch][w] !== other[w]) begin
          $display("ERROR: burst %0d changed word %0d of the other channel", number, w);
          mismatches++;
        end
      end
      errors += mismatches;
      $display("burst %0d: channel %0d length %0d, %0d cycles, %0d words differ", number, ch, length, cycles, mismatches);
      repeat (2) tick();
    end

    $display("write-back: at most %0d cycles after the read, %0d later than 6", longest, late);
    errors += late;
    if (errors == 0) begin
      $display("PASS tb_regen");
    end else begin
      $display("FAIL tb_regen: %0d errors", errors);
    end
    $finish;
  end

endmodule
