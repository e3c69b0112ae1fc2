// Regenerator memory port monitor
module golconda_regen_monitor #(
  parameter int PASSES = 8,
  parameter int WRITE_DELAY = 5,
  parameter int OPEN_WORDS = 2,
  parameter int BUDGET_PER_LEVEL = 34,
  parameter int BUDGET_FIXED = 2000
) (
  input logic        clk,
  input logic        rst_n,
  input logic        abort,
  input logic        start,
  input logic        channel,
  input logic [1:0]  slot,
  input logic [10:0] par_offset,
  input logic [1:0]  par_frac,
  input logic [8:0]  frame_length,
  input logic        rgn_req,
  input logic        rgn_channel,
  input logic        rgn_write,
  input logic [9:0]  rgn_word,
  input logic        rgn_ready,
  input logic        done
);

  import golconda_bench_pkg::*;

  localparam int RING_POSITIONS = 16384;
  localparam int RING_WORDS = 1024;

  // Position offsets in quarter samples of passes 2 to 6, after the estimate at offset 0
  int search_offsets [5] = '{0, -1, 1, -2, 2};

  string test_name = "workload";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    regen_monitors++;
  end

  task automatic fail(input string text);
    $display("BENCH FAIL %s: regenerator port, %s (at %0t)", test_name, text, $time);
    $fatal(1, "regenerator port check failed");
  endtask

  // Run state
  longint unsigned edge_count = 0;
  bit running = 1'b0;
  longint unsigned start_edge;
  logic run_channel;
  int run_levels;
  int base_position;

  // Pass state
  int pass_count;
  int pass_first;
  int pass_reads;
  int pass_writes;
  int allowed_counts [$];
  int final_first;
  int final_count;
  int open_words [$];
  longint unsigned open_edges [$];
  int slowest_write;
  int writer_holds;
  int subtraction_start;
  longint unsigned held_write_edge;
  int held_write_word;

  // First word and word count of a pass at a position
  function automatic int first_word_at(input int offset);
    return ((base_position + offset + RING_POSITIONS) % RING_POSITIONS) / 16;
  endfunction

  function automatic int word_count_at(input int offset);
    return run_levels + (((base_position + offset + RING_POSITIONS) % 16) / 4 != 0);
  endfunction

  function automatic bit allowed(input int reads);
    foreach (allowed_counts[k])
      if (allowed_counts[k] == reads)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int longest_allowed();
    int longest;
    longest = 0;
    foreach (allowed_counts[k])
      if (allowed_counts[k] > longest)
        longest = allowed_counts[k];
    return longest;
  endfunction

  task automatic end_pass();
    if (pass_count == 0)
      return;
    if (!allowed(pass_reads))
      fail($sformatf("pass %0d read %0d words from word %0d, the burst has %0d there", pass_count, pass_reads, pass_first,
                     longest_allowed()));
    if (pass_count == PASSES && pass_writes != pass_reads)
      fail($sformatf("subtraction pass wrote %0d of its %0d words", pass_writes, pass_reads));
    if (pass_count == PASSES - 1) begin
      final_first = pass_first;
      final_count = pass_reads;
    end
  endtask

  // Check where a pass starts and list the word counts that its position allows
  task automatic begin_pass(input int word);
    int expected;
    end_pass();
    pass_count++;
    pass_first = word;
    pass_reads = 0;
    pass_writes = 0;
    allowed_counts.delete();
    open_words.delete();
    open_edges.delete();
    if (pass_count == PASSES)
      subtraction_start = int'(edge_count - start_edge);
    if (pass_count > PASSES) begin
      fail($sformatf("pass %0d starts at word %0d, a run has %0d passes", pass_count, word, PASSES));
    end else if (pass_count == PASSES) begin
      if (word != final_first)
        fail($sformatf("subtraction pass starts at word %0d, the final pass at word %0d", word, final_first));
      allowed_counts.push_back(final_count);
    end else if (pass_count == PASSES - 1) begin
      foreach (search_offsets[k])
        if (first_word_at(search_offsets[k]) == word)
          allowed_counts.push_back(word_count_at(search_offsets[k]));
      if (allowed_counts.size() == 0)
        fail($sformatf("final pass starts at word %0d, no searched position starts there", word));
    end else begin
      expected = pass_count == 1 ? 0 : search_offsets[pass_count - 2];
      if (word != first_word_at(expected))
        fail($sformatf("pass %0d starts at word %0d, its position %0d quarter samples from the fit's starts at word %0d",
                       pass_count, word, expected, first_word_at(expected)));
      allowed_counts.push_back(word_count_at(expected));
    end
  endtask

  task automatic take_read(input int word);
    int next_word;
    next_word = (pass_first + pass_reads) % RING_WORDS;
    if (pass_count == 0 || pass_reads == longest_allowed() || (word != next_word && allowed(pass_reads))) begin
      if (pass_count == PASSES)
        fail($sformatf("word %0d read after the subtraction pass", word));
      begin_pass(word);
      next_word = word;
    end
    if (word != next_word)
      fail($sformatf("pass %0d read word %0d as its word %0d, expected word %0d (read twice or skipped)", pass_count,
                     word, pass_reads, next_word));
    pass_reads++;
    open_words.push_back(word);
    open_edges.push_back(edge_count);
    if (pass_count == PASSES && open_words.size() > OPEN_WORDS)
      fail($sformatf("%0d words read and not yet written, more than %0d", open_words.size(), OPEN_WORDS));
  endtask

  task automatic take_write(input int word);
    longint unsigned delay;
    if (pass_count != PASSES)
      fail($sformatf("write to word %0d in pass %0d, which only reads", word, pass_count));
    if (open_words.size() == 0)
      fail($sformatf("write to word %0d, which the subtraction pass has not read or has written already", word));
    if (word != open_words[0])
      fail($sformatf("write to word %0d, the oldest word read and not written is %0d", word, open_words[0]));
    delay = edge_count - open_edges[0];
    if (delay < WRITE_DELAY)
      fail($sformatf("word %0d written %0d cycles after its read, before its data could be merged", word, delay));
    if (delay > WRITE_DELAY + 1)
      fail($sformatf("word %0d written %0d cycles after its read, more than %0d", word, delay, WRITE_DELAY + 1));
    if (delay == WRITE_DELAY + 1 && !(held_write_edge == edge_count - 1 && held_write_word == word))
      fail($sformatf("word %0d written %0d cycles after its read, but not held by the sample writer the cycle before",
                     word, delay));
    if (delay > slowest_write)
      slowest_write = int'(delay);
    void'(open_words.pop_front());
    void'(open_edges.pop_front());
    pass_writes++;
  endtask

  task automatic finish_run();
    int cycles;
    int budget;
    cycles = int'(edge_count - start_edge);
    budget = BUDGET_PER_LEVEL * run_levels + BUDGET_FIXED;
    if (pass_count != PASSES)
      fail($sformatf("done after %0d passes, a run has %0d", pass_count, PASSES));
    end_pass();
    if (open_words.size() != 0)
      fail($sformatf("done with word %0d read and not written", open_words[0]));
    if (cycles > budget)
      fail($sformatf("run of %0d levels took %0d cycles, the budget is %0d", run_levels, cycles, budget));
    regen_runs++;
    if (cycles > regen_longest_run) begin
      regen_longest_run = cycles;
      regen_longest_levels = run_levels;
    end
    if (slowest_write > regen_slowest_write)
      regen_slowest_write = slowest_write;
    $display("[%0t] %s: regenerator run of %0d levels, %0d passes, %0d cycles of %0d, subtraction from cycle %0d, write-back within %0d, %0d requests held by the sample writer",
             $time, test_name, run_levels, pass_count, cycles, budget, subtraction_start, slowest_write, writer_holds);
    running = 1'b0;
  endtask

  // Watch the port on every edge
  always @(posedge clk) begin
    bit accepted;
    edge_count++;
    accepted = rgn_req === 1'b1 && rgn_ready === 1'b1;
    if (running && rgn_req === 1'b1 && rgn_ready !== 1'b1) begin
      writer_holds++;
      if (pass_count == PASSES)
        regen_subtraction_holds++;
      if (rgn_write) begin
        held_write_edge = edge_count;
        held_write_word = int'(rgn_word);
      end
    end
    if (rst_n !== 1'b1) begin
      running = 1'b0;
    end else begin
      // Take the accepted request first, as the sequencer may abort on the same edge
      if (accepted) begin
        if (!running)
          fail($sformatf("%s of word %0d accepted with no run", rgn_write ? "write" : "read", rgn_word));
        if (rgn_channel !== run_channel)
          fail($sformatf("request on channel %0d in a run on channel %0d", rgn_channel, run_channel));
        if (rgn_write)
          take_write(int'(rgn_word));
        else
          take_read(int'(rgn_word));
      end

      if (abort) begin
        running = 1'b0;
      end else if (done) begin
        if (!running)
          fail("done with no run");
        finish_run();
      end

      if (start) begin
        if (running)
          fail("start during a run");
        running = 1'b1;
        start_edge = edge_count;
        run_channel = channel;
        run_levels = frame_length;
        base_position = 4 * ((1024 * slot + par_offset) % 4096) + par_frac;
        pass_count = 0;
        pass_reads = 0;
        pass_writes = 0;
        slowest_write = 0;
        writer_holds = 0;
        allowed_counts.delete();
        open_words.delete();
        open_edges.delete();
      end
    end
  end

endmodule
