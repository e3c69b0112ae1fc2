// Slot buffer testbench
module tb_slot_buffer;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        smp_valid;
  logic [31:0] sample;
  logic [11:0] write_index;
  logic        write_strobe;
  logic        req [3];
  logic        channel [3];
  logic [9:0]  word [3];
  logic        write [3];
  logic [63:0] wdata [3];
  logic        ready [3];
  logic        rvalid [3];
  logic [63:0] rdata [3];

  golconda_slot_buffer dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .smp_valid   (smp_valid),
    .smp_ch0_i   (sample[7:0]),
    .smp_ch0_q   (sample[15:8]),
    .smp_ch1_i   (sample[23:16]),
    .smp_ch1_q   (sample[31:24]),
    .write_index (write_index),
    .write_strobe(write_strobe),
    .cor_req     (req[2]),
    .cor_channel (channel[2]),
    .cor_word    (word[2]),
    .cor_ready   (ready[2]),
    .cor_rvalid  (rvalid[2]),
    .cor_rdata   (rdata[2]),
    .dem_req     (req[1]),
    .dem_channel (channel[1]),
    .dem_word    (word[1]),
    .dem_ready   (ready[1]),
    .dem_rvalid  (rvalid[1]),
    .dem_rdata   (rdata[1]),
    .rgn_req     (req[0]),
    .rgn_channel (channel[0]),
    .rgn_write   (write[0]),
    .rgn_word    (word[0]),
    .rgn_wdata   (wdata[0]),
    .rgn_ready   (ready[0]),
    .rgn_rvalid  (rvalid[0]),
    .rgn_rdata   (rdata[0])
  );

  always #5 clk = ~clk;

  int          file;
  int          count;
  int          step;
  int          errors;
  int          reads;
  int          waits;
  logic [11:0] expect_index;
  logic        expect_strobe;
  logic        expect_ready [3];
  logic        expect_rvalid [3];
  logic        expect_known [3];
  logic [63:0] expect_rdata [3];
  string       path;
  string       names [3] = '{"rgn", "dem", "cor"};

  // Compare one output and count a mismatch
  task automatic check(string name, logic [63:0] seen, logic [63:0] wanted);
    if (seen !== wanted) begin
      errors++;
      if (errors <= 10) begin
        $display("cycle %0d: %s is %h, model %h", step, name, seen, wanted);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "slot_buffer.vec";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL slot_buffer: cannot open %s", path);
      $finish;
    end
    errors = 0;
    reads = 0;
    waits = 0;
    step = 0;
    $display("slot buffer: vectors from %s", path);

    // Apply each line after the falling edge and check before the rising edge
    while (!$feof(file)) begin
      @(negedge clk);
      count = $fscanf(file, "%b %b %h %b %b %h %b %h %b %b %h %b %h %b %b %h %b %h %h %b %b %b %b %h %b %b %b %h %b %b %b %h\n",
                      rst_n, smp_valid, sample,
                      req[0], channel[0], word[0], write[0], wdata[0],
                      req[1], channel[1], word[1], write[1], wdata[1],
                      req[2], channel[2], word[2], write[2], wdata[2],
                      expect_index, expect_strobe,
                      expect_ready[0], expect_rvalid[0], expect_known[0], expect_rdata[0],
                      expect_ready[1], expect_rvalid[1], expect_known[1], expect_rdata[1],
                      expect_ready[2], expect_rvalid[2], expect_known[2], expect_rdata[2]);
      #1;
      if (count == 32 && step > 0) begin
        check("write_index", 64'(write_index), 64'(expect_index));
        check("write_strobe", 64'(write_strobe), 64'(expect_strobe));
        for (int c = 0; c < 3; c++) begin
          check({names[c], "_ready"}, 64'(ready[c]), 64'(expect_ready[c]));
          check({names[c], "_rvalid"}, 64'(rvalid[c]), 64'(expect_rvalid[c]));
          if (expect_known[c]) begin
            check({names[c], "_rdata"}, rdata[c], expect_rdata[c]);
          end
          if (rvalid[c]) begin
            reads++;
          end
          if (req[c] && !ready[c]) begin
            waits++;
          end
        end
      end
      if (count == 32) begin
        step++;
      end
      if (step % 4000 == 0) begin
        $display("slot buffer: %0d cycles, %0d reads returned, %0d mismatches", step, reads, errors);
      end
    end
    $fclose(file);
    $display("slot buffer: %0d cycles, %0d reads returned, %0d request cycles waited", step, reads, waits);
    if (errors == 0 && step > 1000) begin
      $display("PASS slot_buffer");
    end else begin
      $display("FAIL slot_buffer: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
