diff -ruN a/golconda_abd.sv b/golconda_abd.sv
--- a/golconda_abd.sv	2026-12-23 04:18:12.350697140 +0000
+++ b/golconda_abd.sv	2026-12-23 04:18:22.005381390 +0000
@@ -92,6 +92,55 @@
   logic [7:0]  candidates_total;
   logic [23:0] scan_cycles;
 
+  // Memory self-test
+  logic        mbist_toggle;
+  logic        mbist_inject;
+  logic        ring_hold;
+  logic [6:0]  bist_select;
+  logic        bist_men;
+  logic        bist_wen;
+  logic        bist_ren;
+  logic [8:0]  bist_address;
+  logic        bist_even;
+  logic        bist_odd;
+  logic        bist_clear;
+  logic [6:0]  bist_fail;
+  logic        mbist_busy;
+  logic        mbist_done;
+  logic        mbist_fail;
+  logic [6:0]  mbist_macro_fail;
+  logic [2:0]  mbist_fail_macro;
+  logic        mbist_fail_background;
+  logic [2:0]  mbist_fail_element;
+  logic [8:0]  mbist_fail_address;
+
+  golconda_mbist u_mbist (
+    .clk            (clk),
+    .rst_n          (core_rst_n),
+    .axil_rst_n     (regs_rst_n),
+    .start_toggle   (mbist_toggle),
+    .start_inject   (mbist_inject),
+    .test_enable    (scan_en),
+    .ring_hold      (ring_hold),
+    .bist_select    (bist_select),
+    .bist_men       (bist_men),
+    .bist_wen       (bist_wen),
+    .bist_ren       (bist_ren),
+    .bist_address   (bist_address),
+    .bist_even      (bist_even),
+    .bist_odd       (bist_odd),
+    .bist_clear     (bist_clear),
+    .bist_fail      (bist_fail),
+    .busy           (mbist_busy),
+    .done           (mbist_done),
+    .fail           (mbist_fail),
+    .macro_fail     (mbist_macro_fail),
+    .fail_macro     (mbist_fail_macro),
+    .fail_background(mbist_fail_background),
+    .fail_element   (mbist_fail_element),
+    .fail_address   (mbist_fail_address)
+  );
+
   // Slot buffer clients
   logic [11:0] write_index;
   logic        write_strobe;
@@ -146,7 +195,17 @@
     .rgn_wdata   (rgn_wdata),
     .rgn_ready   (rgn_ready),
     .rgn_rvalid  (rgn_rvalid),
-    .rgn_rdata   (rgn_rdata)
+    .rgn_rdata   (rgn_rdata),
+    .ring_hold   (ring_hold),
+    .bist_select (bist_select[3:0]),
+    .bist_men    (bist_men),
+    .bist_wen    (bist_wen),
+    .bist_ren    (bist_ren),
+    .bist_address(bist_address),
+    .bist_even   (bist_even),
+    .bist_odd    (bist_odd),
+    .bist_clear  (bist_clear),
+    .bist_fail   (bist_fail[3:0])
   );
 
   // Share the bank's command port: the sequencer scans, the fit rescores
@@ -218,7 +277,16 @@
     .mr_ready    (mr_ready),
     .mr_rvalid   (mr_rvalid),
     .mr_rdata    (mr_rdata),
-    .busy        ()
+    .busy        (),
+    .bist_select (bist_select[5:4]),
+    .bist_men    (bist_men),
+    .bist_wen    (bist_wen),
+    .bist_ren    (bist_ren),
+    .bist_address(bist_address),
+    .bist_even   (bist_even),
+    .bist_odd    (bist_odd),
+    .bist_clear  (bist_clear),
+    .bist_fail   (bist_fail[5:4])
   );
 
   // Peak picker
@@ -253,7 +321,16 @@
     .cand_found     (cand_found),
     .cand_offset    (cand_offset),
     .cand_bin       (cand_bin),
-    .cand_metric    (cand_metric)
+    .cand_metric    (cand_metric),
+    .bist_select    (bist_select[6]),
+    .bist_men       (bist_men),
+    .bist_wen       (bist_wen),
+    .bist_ren       (bist_ren),
+    .bist_address   (bist_address[5:0]),
+    .bist_even      (bist_even),
+    .bist_odd       (bist_odd),
+    .bist_clear     (bist_clear),
+    .bist_fail      (bist_fail[6])
   );
 
   // Fit
@@ -355,6 +432,7 @@
     .metric      (par_metric),
     .freq        (par_freq),
     .window_start(window_start),
+    .ring_hold   (ring_hold),
     .lvl_valid   (lvl_valid),
     .lvl_value   (lvl_value),
     .lvl_last    (lvl_last),
@@ -421,6 +499,7 @@
     .axil_rst_n       (regs_rst_n),
     .write_index      (write_index),
     .write_strobe     (write_strobe),
+    .ring_hold        (ring_hold),
     .ctrl_enable      (ctrl_enable),
     .ctrl_max_passes  (ctrl_max_passes),
     .ctrl_threshold   (ctrl_threshold),
@@ -500,7 +579,17 @@
     .failure_events   (failure_events),
     .repeat_events    (repeat_events),
     .candidates_total (candidates_total),
-    .scan_cycles      (scan_cycles)
+    .scan_cycles      (scan_cycles),
+    .mbist_toggle     (mbist_toggle),
+    .mbist_inject     (mbist_inject),
+    .mbist_busy       (mbist_busy),
+    .mbist_done       (mbist_done),
+    .mbist_fail       (mbist_fail),
+    .mbist_macro_fail (mbist_macro_fail),
+    .mbist_macro      (mbist_fail_macro),
+    .mbist_background (mbist_fail_background),
+    .mbist_element    (mbist_fail_element),
+    .mbist_address    (mbist_fail_address)
   );
 
 endmodule
diff -ruN a/golconda_bin_max.sv b/golconda_bin_max.sv
--- a/golconda_bin_max.sv	2026-12-23 04:18:12.350904279 +0000
+++ b/golconda_bin_max.sv	2026-12-23 04:18:12.358937071 +0000
@@ -8,6 +8,7 @@
 ) (
   input  logic clk,
   input  logic rst_n,
+  input  logic test_enable,
   input  logic data_clk,
   input  logic abort,
 
@@ -42,7 +43,17 @@
   input  logic [8:0] mr_addr,
   output logic mr_ready,
   output logic mr_rvalid,
-  output logic [63:0] mr_rdata
+  output logic [63:0] mr_rdata,
+
+  input  logic [1:0] bist_select,
+  input  logic bist_men,
+  input  logic bist_wen,
+  input  logic bist_ren,
+  input  logic [8:0] bist_address,
+  input  logic bist_even,
+  input  logic bist_odd,
+  input  logic bist_clear,
+  output logic [1:0] bist_fail
 );
 
   localparam int PAIRS = LANES / 2;
@@ -402,21 +413,43 @@
   // The merged word is built in mr_rdata, which also drives the write data of
   // both macros. No picker read returns in the cycle of a merge.
   golconda_sram_512x64 u_metric_ch0 (
-    .clk       (clk),
-    .enable    (macro_enable[0]),
-    .write     (macro_write),
-    .address   (macro_address),
-    .write_data(mr_rdata),
-    .read_data (macro_out[0])
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .test_enable (test_enable),
+    .enable      (macro_enable[0]),
+    .write       (macro_write),
+    .address     (macro_address),
+    .write_data  (mr_rdata),
+    .read_data   (macro_out[0]),
+    .bist_select (bist_select[0]),
+    .bist_men    (bist_men),
+    .bist_wen    (bist_wen),
+    .bist_ren    (bist_ren),
+    .bist_address(bist_address),
+    .bist_even   (bist_even),
+    .bist_odd    (bist_odd),
+    .bist_clear  (bist_clear),
+    .bist_fail   (bist_fail[0])
   );
 
   golconda_sram_512x64 u_metric_ch1 (
-    .clk       (clk),
-    .enable    (macro_enable[1]),
-    .write     (macro_write),
-    .address   (macro_address),
-    .write_data(mr_rdata),
-    .read_data (macro_out[1])
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .test_enable (test_enable),
+    .enable      (macro_enable[1]),
+    .write       (macro_write),
+    .address     (macro_address),
+    .write_data  (mr_rdata),
+    .read_data   (macro_out[1]),
+    .bist_select (bist_select[1]),
+    .bist_men    (bist_men),
+    .bist_wen    (bist_wen),
+    .bist_ren    (bist_ren),
+    .bist_address(bist_address),
+    .bist_even   (bist_even),
+    .bist_odd    (bist_odd),
+    .bist_clear  (bist_clear),
+    .bist_fail   (bist_fail[1])
   );
 
   // capture read data next to each macro
diff -ruN a/golconda_correlator.sv b/golconda_correlator.sv
--- a/golconda_correlator.sv	2026-12-23 04:18:12.351082443 +0000
+++ b/golconda_correlator.sv	2026-12-23 04:18:12.359153076 +0000
@@ -43,7 +43,17 @@
   output logic mr_ready,
   output logic mr_rvalid,
   output logic [63:0] mr_rdata,
-  output logic busy
+  output logic busy,
+
+  input  logic [1:0] bist_select,
+  input  logic bist_men,
+  input  logic bist_wen,
+  input  logic bist_ren,
+  input  logic [8:0] bist_address,
+  input  logic bist_even,
+  input  logic bist_odd,
+  input  logic bist_clear,
+  output logic [1:0] bist_fail
 );
 
   logic command_start;
@@ -263,6 +273,7 @@
   golconda_bin_max u_bin_max (
     .clk          (clk),
     .rst_n        (rst_n),
+    .test_enable  (test_enable),
     .data_clk     (data_clk),
     .abort        (abort),
     .command_start(command_start),
@@ -293,7 +304,16 @@
     .mr_addr      (mr_addr),
     .mr_ready     (mr_ready),
     .mr_rvalid    (mr_rvalid),
-    .mr_rdata     (mr_rdata)
+    .mr_rdata     (mr_rdata),
+    .bist_select  (bist_select),
+    .bist_men     (bist_men),
+    .bist_wen     (bist_wen),
+    .bist_ren     (bist_ren),
+    .bist_address (bist_address),
+    .bist_even    (bist_even),
+    .bist_odd     (bist_odd),
+    .bist_clear   (bist_clear),
+    .bist_fail    (bist_fail)
   );
 
   // a command scores 1 to 2,048 offsets
diff -ruN a/golconda_framer.sv b/golconda_framer.sv
--- a/golconda_framer.sv	2026-12-23 04:18:12.351513210 +0000
+++ b/golconda_framer.sv	2026-12-23 04:18:22.004209843 +0000
@@ -11,6 +11,7 @@
   input  logic [10:0]        metric,
   input  logic signed [15:0] freq,
   input  logic               window_start,
+  input  logic               ring_hold,
   input  logic               lvl_valid,
   input  logic               lvl_value,
   input  logic               lvl_last,
@@ -365,9 +366,9 @@
     list_source[ENTRIES - 1] = append ? 2'd1 : rotate ? list_state[0] : list_state[ENTRIES - 1];
   end
 
-  // age by one window
+  // age by one window, and empty the list when the self-test restarts the ring
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || ring_hold) begin
       for (int i = 0; i < ENTRIES; i++) begin
         list_state[i] <= 2'd0;
       end
diff -ruN a/golconda_mbist.sv b/golconda_mbist.sv
--- a/golconda_mbist.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/golconda_mbist.sv	2026-12-23 04:18:12.359436147 +0000
@@ -0,0 +1,244 @@
+// Memory self-test controller
+module golconda_mbist (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic       axil_rst_n,
+  input  logic       start_toggle,
+  input  logic       start_inject,
+  input  logic       test_enable,
+  output logic       ring_hold,
+  output logic [6:0] bist_select,
+  output logic       bist_men,
+  output logic       bist_wen,
+  output logic       bist_ren,
+  output logic [8:0] bist_address,
+  output logic       bist_even,
+  output logic       bist_odd,
+  output logic       bist_clear,
+  input  logic [6:0] bist_fail,
+  output logic       busy,
+  output logic       done,
+  output logic       fail,
+  output logic [6:0] macro_fail,
+  output logic [2:0] fail_macro,
+  output logic       fail_background,
+  output logic [2:0] fail_element,
+  output logic [8:0] fail_address
+);
+
+  localparam logic [2:0] LAST_MACRO = 3'd6;
+  localparam int HISTORY = 5;
+
+  // Detect the start toggle
+  logic start_seen;
+  logic start_taken;
+
+  // This copy has no reset because it must follow the register side through a core reset.
+  always_ff @(posedge clk) begin
+    start_seen <= start_toggle;
+  end
+
+  assign start_taken = start_toggle != start_seen && axil_rst_n && rst_n && !busy;
+
+  // Hold the ring writer from the edge that takes START to the edge that ends the test
+  assign ring_hold = start_taken || busy;
+
+  // Run the controller's clock only around a test and in reset
+  logic control_clk;
+
+  golconda_clock_gate u_control_gate (
+    .clk        (clk),
+    .enable     (start_taken || busy || bist_clear || !rst_n),
+    .test_enable(test_enable),
+    .gated_clk  (control_clk)
+  );
+
+  // Position in the March sequence
+  logic       background;
+  logic [2:0] element;
+  logic       second;
+  logic       draining;
+  logic [2:0] drain_count;
+  logic [2:0] macro;
+  logic [8:0] address;
+
+  assign bist_address = address;
+
+  // Step through words, elements, backgrounds and macros
+  logic [8:0] last_address;
+  logic       descending;
+  logic       word_done;
+  logic       element_done;
+
+  assign last_address = macro == LAST_MACRO ? 9'd63 : 9'd511;
+  assign descending = element == 3'd3 || element == 3'd4;
+  assign word_done = element == 3'd0 || element == 3'd5 || second;
+  assign element_done = word_done && address == (descending ? 9'd0 : last_address);
+
+  logic       next_busy;
+  logic [2:0] next_macro;
+  logic       next_background;
+  logic [2:0] next_element;
+  logic       next_second;
+  logic [8:0] next_address;
+  logic       next_draining;
+
+  always_comb begin
+    next_busy = busy;
+    next_macro = macro;
+    next_background = background;
+    next_element = element;
+    next_second = second;
+    next_address = address;
+    next_draining = draining;
+    if (start_taken) begin
+      next_busy = 1'b1;
+      next_macro = '0;
+      next_background = 1'b0;
+      next_element = '0;
+      next_second = 1'b0;
+      next_address = '0;
+      next_draining = 1'b0;
+    end else if (busy) begin
+      if (draining) begin
+        if (drain_count == 3'd7) begin
+          next_draining = 1'b0;
+          next_background = 1'b0;
+          next_element = '0;
+          next_address = '0;
+          if (macro == LAST_MACRO) begin
+            next_busy = 1'b0;
+            next_macro = '0;
+          end else begin
+            next_macro = macro + 3'd1;
+          end
+        end
+      end else if (!word_done) begin
+        next_second = 1'b1;
+      end else begin
+        next_second = 1'b0;
+        if (!element_done) begin
+          next_address = descending ? address - 9'd1 : address + 9'd1;
+        end else if (element != 3'd5) begin
+          next_element = element + 3'd1;
+          next_address = (element == 3'd2 || element == 3'd3) ? last_address : 9'd0;
+        end else if (!background) begin
+          next_background = 1'b1;
+          next_element = '0;
+          next_address = '0;
+        end else begin
+          next_draining = 1'b1;
+        end
+      end
+    end
+  end
+
+  // Decode the next operation: element 0 writes, the others read first
+  logic next_operation;
+  logic next_read;
+  logic next_invert;
+
+  assign next_operation = next_busy && !next_draining;
+  assign next_read = next_element != 3'd0 && !next_second;
+
+  // Invert the expected word of one read in every macro when asked: the first
+  // read of element 4 in background 1, at the macro's last word
+  logic inject;
+  logic next_injected;
+
+  assign next_injected = (start_taken ? start_inject : inject) && next_operation && next_read
+                         && next_background && next_element == 3'd4
+                         && next_address == (next_macro == LAST_MACRO ? 9'd63 : 9'd511);
+
+  always_comb begin
+    case (next_element)
+      3'd1, 3'd3: next_invert = next_second;
+      3'd2, 3'd4: next_invert = !next_second;
+      default: next_invert = 1'b0;
+    endcase
+  end
+
+  always_ff @(posedge control_clk) begin
+    if (!rst_n) begin
+      busy <= 1'b0;
+      inject <= 1'b0;
+      macro <= '0;
+      background <= 1'b0;
+      element <= '0;
+      second <= 1'b0;
+      address <= '0;
+      draining <= 1'b0;
+      drain_count <= '0;
+      bist_select <= '0;
+      bist_men <= 1'b0;
+      bist_wen <= 1'b0;
+      bist_ren <= 1'b0;
+      bist_even <= 1'b0;
+      bist_odd <= 1'b0;
+      bist_clear <= 1'b0;
+    end else begin
+      busy <= next_busy;
+      if (start_taken) begin
+        inject <= start_inject;
+      end
+      macro <= next_macro;
+      background <= next_background;
+      element <= next_element;
+      second <= next_second;
+      address <= next_address;
+      draining <= next_draining;
+      drain_count <= draining ? drain_count + 3'd1 : 3'd0;
+      bist_select <= next_busy ? 7'd1 << next_macro : 7'd0;
+      bist_men <= next_operation;
+      bist_wen <= next_operation && !next_read;
+      bist_ren <= next_operation && next_read;
+      bist_even <= (next_background && next_address[0]) ^ next_invert ^ next_injected;
+      bist_odd <= (next_background && !next_address[0]) ^ next_invert ^ next_injected;
+      bist_clear <= start_taken;
+    end
+  end
+
+  // Keep each operation until its fail bit returns, on the sixth edge after
+  // the controller issues it
+  logic [15:0] history [HISTORY];
+
+  always_ff @(posedge control_clk) begin
+    for (int n = 0; n < HISTORY; n++) begin
+      if (!rst_n) begin
+        history[n] <= '0;
+      end else if (n == 0) begin
+        history[n] <= {macro, background, element, address};
+      end else begin
+        history[n] <= history[n-1];
+      end
+    end
+  end
+
+  // Collect fail bits of the macro under test and record the first failure.
+  // The fail bits still hold the last test's result while bist_clear is high.
+  logic [6:0] fail_seen;
+
+  assign fail_seen = bist_fail & bist_select & {7{!bist_clear}};
+
+  always_ff @(posedge control_clk) begin
+    if (!rst_n || start_taken) begin
+      done <= 1'b0;
+      fail <= 1'b0;
+      macro_fail <= '0;
+      fail_macro <= '0;
+      fail_background <= 1'b0;
+      fail_element <= '0;
+      fail_address <= '0;
+    end else begin
+      macro_fail <= macro_fail | fail_seen;
+      if (|fail_seen && !fail) begin
+        fail <= 1'b1;
+        {fail_macro, fail_background, fail_element, fail_address} <= history[HISTORY-1];
+      end
+      if (busy && !next_busy) begin
+        done <= 1'b1;
+      end
+    end
+  end
+
+endmodule
diff -ruN a/golconda_peak_picker.sv b/golconda_peak_picker.sv
--- a/golconda_peak_picker.sv	2026-12-23 04:18:12.351760524 +0000
+++ b/golconda_peak_picker.sv	2026-12-23 04:18:12.359608069 +0000
@@ -26,7 +26,17 @@
   output logic cand_found,
   output logic [OFFSET_W-1:0] cand_offset,
   output logic [BIN_W-1:0] cand_bin,
-  output logic [METRIC_W-1:0] cand_metric
+  output logic [METRIC_W-1:0] cand_metric,
+
+  input  logic bist_select,
+  input  logic bist_men,
+  input  logic bist_wen,
+  input  logic bist_ren,
+  input  logic [5:0] bist_address,
+  input  logic bist_even,
+  input  logic bist_odd,
+  input  logic bist_clear,
+  output logic bist_fail
 );
 
   localparam int PRODUCT_W = SUM_W + 8;
@@ -73,12 +83,23 @@
   logic [5:0] table_word_index;
 
   golconda_sram_64x64 u_candidates (
-    .clk       (clk),
-    .enable    (table_enable),
-    .write     (table_write),
-    .address   (table_address),
-    .write_data(table_data),
-    .read_data (table_out)
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .test_enable (test_enable),
+    .enable      (table_enable),
+    .write       (table_write),
+    .address     (table_address),
+    .write_data  (table_data),
+    .read_data   (table_out),
+    .bist_select (bist_select),
+    .bist_men    (bist_men),
+    .bist_wen    (bist_wen),
+    .bist_ren    (bist_ren),
+    .bist_address(bist_address),
+    .bist_even   (bist_even),
+    .bist_odd    (bist_odd),
+    .bist_clear  (bist_clear),
+    .bist_fail   (bist_fail)
   );
 
   always_ff @(posedge clk) begin
diff -ruN a/golconda_regs.sv b/golconda_regs.sv
--- a/golconda_regs.sv	2026-12-23 04:18:12.352304514 +0000
+++ b/golconda_regs.sv	2026-12-23 04:18:18.115295855 +0000
@@ -37,7 +37,17 @@
   input  logic [1:0]  failure_events,
   input  logic [1:0]  repeat_events,
   input  logic [7:0]  candidates_total,
-  input  logic [23:0] scan_cycles
+  input  logic [23:0] scan_cycles,
+  output logic        mbist_toggle,
+  output logic        mbist_inject,
+  input  logic        mbist_busy,
+  input  logic        mbist_done,
+  input  logic        mbist_fail,
+  input  logic [6:0]  mbist_macro_fail,
+  input  logic [2:0]  mbist_macro,
+  input  logic        mbist_background,
+  input  logic [2:0]  mbist_element,
+  input  logic [8:0]  mbist_address
 );
 
   localparam logic [1:0] OKAY = 2'b00;
@@ -56,6 +66,9 @@
   localparam logic [9:0] ADDRESS_REPEATS = 10'h00C;
   localparam logic [9:0] ADDRESS_CANDIDATES = 10'h00D;
   localparam logic [9:0] ADDRESS_SCAN_CYCLES = 10'h00E;
+  localparam logic [9:0] ADDRESS_MBIST_COMMAND = 10'h020;
+  localparam logic [9:0] ADDRESS_MBIST_STATUS = 10'h021;
+  localparam logic [9:0] ADDRESS_MBIST_FAIL = 10'h022;
 
   localparam int COUNTERS = 6;
 
@@ -88,6 +101,11 @@
   logic write_command;
   logic command_refused;
   logic clear_counters;
+  logic mbist_asked;
+  logic mbist_refused;
+  logic mbist_start;
+  logic mbist_pending;
+  logic mbist_running;
   logic write_okay;
 
   assign write_ctrl = perform && write_lane && write_address == ADDRESS_CTRL;
@@ -96,10 +114,15 @@
   assign command_refused = !core_rst_n;
   assign write_command = perform && write_lane && write_address == ADDRESS_COMMAND && !command_refused;
   assign clear_counters = write_command && write_data[0];
+  assign mbist_running = mbist_pending || mbist_busy;
+  assign mbist_refused = ctrl_enable || busy || !core_rst_n || mbist_running;
+  assign mbist_asked = write_lane && write_address == ADDRESS_MBIST_COMMAND && write_data[0];
+  assign mbist_start = perform && mbist_asked && !mbist_refused;
   assign write_okay = write_address == ADDRESS_CTRL
                    || write_address == ADDRESS_THRESHOLD
                    || write_address == ADDRESS_METRIC_SHIFT
-                   || (write_address == ADDRESS_COMMAND && !command_refused);
+                   || (write_address == ADDRESS_COMMAND && !command_refused)
+                   || (write_address == ADDRESS_MBIST_COMMAND && !(mbist_asked && mbist_refused));
 
   always_ff @(posedge axil_clk) begin
     if (!axil_rst_n) begin
@@ -140,6 +163,8 @@
       ctrl_metric_shift <= 5'd10;
       clear_toggle <= 1'b0;
       skip_toggle <= 1'b0;
+      mbist_toggle <= 1'b0;
+      mbist_inject <= 1'b0;
     end else begin
       if (write_ctrl) begin
         ctrl_enable <= write_data[0];
@@ -157,6 +182,21 @@
       if (write_command && write_data[1]) begin
         skip_toggle <= !skip_toggle;
       end
+      if (mbist_start) begin
+        mbist_toggle <= !mbist_toggle;
+        mbist_inject <= write_data[1];
+      end
+    end
+  end
+
+  // Read BUSY as 1 from a taken START until the core's own BUSY is seen
+  always_ff @(posedge axil_clk) begin
+    if (!axil_rst_n) begin
+      mbist_pending <= 1'b0;
+    end else if (mbist_start) begin
+      mbist_pending <= 1'b1;
+    end else if (mbist_busy || !core_rst_n) begin
+      mbist_pending <= 1'b0;
     end
   end
 
@@ -243,6 +283,17 @@
       ADDRESS_REPEATS: read_value = counters[4];
       ADDRESS_CANDIDATES: read_value = counters[5];
       ADDRESS_SCAN_CYCLES: read_value = {8'd0, scan_cycles};
+      ADDRESS_MBIST_COMMAND: read_value = '0;
+      ADDRESS_MBIST_STATUS: begin
+        if (core_rst_n) begin
+          read_value = {17'd0, mbist_macro_fail, 5'd0, mbist_fail, mbist_done, mbist_running};
+        end
+      end
+      ADDRESS_MBIST_FAIL: begin
+        if (core_rst_n && mbist_fail) begin
+          read_value = {7'd0, mbist_address, 9'd0, mbist_element, mbist_background, mbist_macro};
+        end
+      end
       default: read_okay = 1'b0;
     endcase
   end
diff -ruN a/golconda_sequencer.sv b/golconda_sequencer.sv
--- a/golconda_sequencer.sv	2026-12-23 04:18:12.352404622 +0000
+++ b/golconda_sequencer.sv	2026-12-23 04:18:12.360186664 +0000
@@ -7,6 +7,7 @@
   input  logic        axil_rst_n,
   input  logic [11:0] write_index,
   input  logic        write_strobe,
+  input  logic        ring_hold,
   input  logic        ctrl_enable,
   input  logic [2:0]  ctrl_max_passes,
   input  logic [7:0]  ctrl_threshold,
@@ -66,7 +67,7 @@
   logic       window_ready;
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || ring_hold) begin
       boundary <= 1'b0;
     end else begin
       boundary <= write_strobe && write_index[9:0] == 10'h3FF;
@@ -75,7 +76,7 @@
 
   // Skip the first two boundaries after reset, so that a window has three written slots
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || ring_hold) begin
       boundaries_seen <= '0;
     end else if (boundary && !boundaries_seen[1]) begin
       boundaries_seen <= boundaries_seen + 2'd1;
diff -ruN a/golconda_slot_buffer.sv b/golconda_slot_buffer.sv
--- a/golconda_slot_buffer.sv	2026-12-23 04:18:12.352495733 +0000
+++ b/golconda_slot_buffer.sv	2026-12-23 04:18:12.360419631 +0000
@@ -31,15 +31,26 @@
   input  logic [63:0] rgn_wdata,
   output logic        rgn_ready,
   output logic        rgn_rvalid,
-  output logic [63:0] rgn_rdata
+  output logic [63:0] rgn_rdata,
+  input  logic        ring_hold,
+  input  logic [3:0]  bist_select,
+  input  logic        bist_men,
+  input  logic        bist_wen,
+  input  logic        bist_ren,
+  input  logic [8:0]  bist_address,
+  input  logic        bist_even,
+  input  logic        bist_odd,
+  input  logic        bist_clear,
+  output logic [3:0]  bist_fail
 );
 
   // Register the sample port
   logic        sample_valid;
   logic [31:0] sample;
 
+  // Restart the ring during a self-test as in a core reset
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || ring_hold) begin
       sample_valid <= 1'b0;
     end else begin
       sample_valid <= smp_valid;
@@ -62,7 +73,7 @@
   assign lane = write_index[1:0];
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || ring_hold) begin
       write_index <= '0;
     end else if (sample_valid) begin
       write_index <= write_index + 12'd1;
@@ -153,39 +164,83 @@
   end
 
   golconda_sram_512x64 u_slot_ch0_even (
-    .clk       (clk),
-    .enable    (macro_enable[0]),
-    .write     (macro_write[0]),
-    .address   (macro_address[0]),
-    .write_data(macro_wdata[0]),
-    .read_data (macro_rdata[0])
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .test_enable (test_enable),
+    .enable      (macro_enable[0]),
+    .write       (macro_write[0]),
+    .address     (macro_address[0]),
+    .write_data  (macro_wdata[0]),
+    .read_data   (macro_rdata[0]),
+    .bist_select (bist_select[0]),
+    .bist_men    (bist_men),
+    .bist_wen    (bist_wen),
+    .bist_ren    (bist_ren),
+    .bist_address(bist_address),
+    .bist_even   (bist_even),
+    .bist_odd    (bist_odd),
+    .bist_clear  (bist_clear),
+    .bist_fail   (bist_fail[0])
   );
 
   golconda_sram_512x64 u_slot_ch0_odd (
-    .clk       (clk),
-    .enable    (macro_enable[1]),
-    .write     (macro_write[1]),
-    .address   (macro_address[1]),
-    .write_data(macro_wdata[1]),
-    .read_data (macro_rdata[1])
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .test_enable (test_enable),
+    .enable      (macro_enable[1]),
+    .write       (macro_write[1]),
+    .address     (macro_address[1]),
+    .write_data  (macro_wdata[1]),
+    .read_data   (macro_rdata[1]),
+    .bist_select (bist_select[1]),
+    .bist_men    (bist_men),
+    .bist_wen    (bist_wen),
+    .bist_ren    (bist_ren),
+    .bist_address(bist_address),
+    .bist_even   (bist_even),
+    .bist_odd    (bist_odd),
+    .bist_clear  (bist_clear),
+    .bist_fail   (bist_fail[1])
   );
 
   golconda_sram_512x64 u_slot_ch1_even (
-    .clk       (clk),
-    .enable    (macro_enable[2]),
-    .write     (macro_write[2]),
-    .address   (macro_address[2]),
-    .write_data(macro_wdata[2]),
-    .read_data (macro_rdata[2])
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .test_enable (test_enable),
+    .enable      (macro_enable[2]),
+    .write       (macro_write[2]),
+    .address     (macro_address[2]),
+    .write_data  (macro_wdata[2]),
+    .read_data   (macro_rdata[2]),
+    .bist_select (bist_select[2]),
+    .bist_men    (bist_men),
+    .bist_wen    (bist_wen),
+    .bist_ren    (bist_ren),
+    .bist_address(bist_address),
+    .bist_even   (bist_even),
+    .bist_odd    (bist_odd),
+    .bist_clear  (bist_clear),
+    .bist_fail   (bist_fail[2])
   );
 
   golconda_sram_512x64 u_slot_ch1_odd (
-    .clk       (clk),
-    .enable    (macro_enable[3]),
-    .write     (macro_write[3]),
-    .address   (macro_address[3]),
-    .write_data(macro_wdata[3]),
-    .read_data (macro_rdata[3])
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .test_enable (test_enable),
+    .enable      (macro_enable[3]),
+    .write       (macro_write[3]),
+    .address     (macro_address[3]),
+    .write_data  (macro_wdata[3]),
+    .read_data   (macro_rdata[3]),
+    .bist_select (bist_select[3]),
+    .bist_men    (bist_men),
+    .bist_wen    (bist_wen),
+    .bist_ren    (bist_ren),
+    .bist_address(bist_address),
+    .bist_even   (bist_even),
+    .bist_odd    (bist_odd),
+    .bist_clear  (bist_clear),
+    .bist_fail   (bist_fail[3])
   );
 
   // Capture each macro output into a register beside the macro on the edge
diff -ruN a/golconda_sram_512x64.sv b/golconda_sram_512x64.sv
--- a/golconda_sram_512x64.sv	2026-12-23 04:18:12.352600780 +0000
+++ b/golconda_sram_512x64.sv	2026-12-23 04:18:12.360750111 +0000
@@ -1,13 +1,75 @@
 // 512x64 single-port SRAM wrapper
 module golconda_sram_512x64 (
   input  logic        clk,
+  input  logic        rst_n,
+  input  logic        test_enable,
   input  logic        enable,
   input  logic        write,
   input  logic [8:0]  address,
   input  logic [63:0] write_data,
-  output logic [63:0] read_data
+  output logic [63:0] read_data,
+  input  logic        bist_select,
+  input  logic        bist_men,
+  input  logic        bist_wen,
+  input  logic        bist_ren,
+  input  logic [8:0]  bist_address,
+  input  logic        bist_even,
+  input  logic        bist_odd,
+  input  logic        bist_clear,
+  output logic        bist_fail
 );
 
+  // Register the self-test bus beside the macro
+  logic       bist_clk;
+  logic       port_enable;
+  logic       port_men;
+  logic       port_wen;
+  logic       port_ren;
+  logic [8:0] port_address;
+  logic       port_even;
+  logic       port_odd;
+
+  golconda_clock_gate u_bist_gate (
+    .clk        (clk),
+    .enable     (bist_select),
+    .test_enable(test_enable),
+    .gated_clk  (bist_clk)
+  );
+
+  // Run the plain-clock flags only around this macro's test and in reset
+  logic flag_clk;
+  logic flags_active;
+  logic read_done;
+  logic read_compare;
+  logic read_judge;
+
+  assign flags_active = bist_select || port_enable || read_done || read_compare || read_judge || bist_clear || !rst_n;
+
+  golconda_clock_gate u_flag_gate (
+    .clk        (clk),
+    .enable     (flags_active),
+    .test_enable(test_enable),
+    .gated_clk  (flag_clk)
+  );
+
+  always_ff @(posedge bist_clk) begin
+    port_men <= bist_men;
+    port_wen <= bist_wen;
+    port_ren <= bist_ren;
+    port_address <= bist_address;
+    port_even <= bist_even;
+    port_odd <= bist_odd;
+  end
+
+  always_ff @(posedge flag_clk) begin
+    if (!rst_n) begin
+      port_enable <= 1'b0;
+    end else begin
+      port_enable <= bist_select;
+    end
+  end
+
+  // Keep scan shifting and reset edges off the self-test port
   RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
     .A_CLK      (clk),
     .A_MEN      (enable),
@@ -18,14 +80,81 @@
     .A_DLY      (1'b1),
     .A_DOUT     (read_data),
     .A_BM       ({64{1'b1}}),
-    .A_BIST_CLK (1'b0),
-    .A_BIST_EN  (1'b0),
-    .A_BIST_MEN (1'b0),
-    .A_BIST_WEN (1'b0),
-    .A_BIST_REN (1'b0),
-    .A_BIST_ADDR(9'd0),
-    .A_BIST_DIN (64'd0),
-    .A_BIST_BM  (64'd0)
+    .A_BIST_CLK (clk),
+    .A_BIST_EN  (port_enable && !test_enable),
+    .A_BIST_MEN (port_men && rst_n && !test_enable),
+    .A_BIST_WEN (port_wen),
+    .A_BIST_REN (port_ren),
+    .A_BIST_ADDR(port_address),
+    .A_BIST_DIN ({32{port_odd, port_even}}),
+    .A_BIST_BM  ({64{1'b1}})
   );
 
+  // Follow a self-test read to the capture register
+  logic read_even;
+  logic read_odd;
+
+  always_ff @(posedge flag_clk) begin
+    if (!rst_n) begin
+      read_done <= 1'b0;
+      read_compare <= 1'b0;
+      read_judge <= 1'b0;
+    end else begin
+      read_done <= port_enable && port_men && port_ren;
+      read_compare <= read_done;
+      read_judge <= read_compare;
+    end
+  end
+
+  always_ff @(posedge bist_clk) begin
+    read_even <= port_even;
+    read_odd <= port_odd;
+  end
+
+  // Capture the read word with its expected values
+  logic        capture_clk;
+  logic [63:0] capture;
+  logic        expected_even;
+  logic        expected_odd;
+
+  golconda_clock_gate u_capture_gate (
+    .clk        (clk),
+    .enable     (read_done),
+    .test_enable(test_enable),
+    .gated_clk  (capture_clk)
+  );
+
+  always_ff @(posedge capture_clk) begin
+    capture <= read_data;
+    expected_even <= read_even;
+    expected_odd <= read_odd;
+  end
+
+  // Compare in groups of eight bits, registered, because the capture
+  // register spreads along the macro's whole pin edge
+  logic       compare_clk;
+  logic [7:0] group_differs;
+
+  golconda_clock_gate u_compare_gate (
+    .clk        (clk),
+    .enable     (read_compare),
+    .test_enable(test_enable),
+    .gated_clk  (compare_clk)
+  );
+
+  always_ff @(posedge compare_clk) begin
+    for (int group = 0; group < 8; group++) begin
+      group_differs[group] <= capture[8*group +: 8] != {4{expected_odd, expected_even}};
+    end
+  end
+
+  // Keep the fail bit until the next START
+  always_ff @(posedge flag_clk) begin
+    if (!rst_n || bist_clear) begin
+      bist_fail <= 1'b0;
+    end else if (read_judge && |group_differs) begin
+      bist_fail <= 1'b1;
+    end
+  end
+
 endmodule
diff -ruN a/golconda_sram_64x64.sv b/golconda_sram_64x64.sv
--- a/golconda_sram_64x64.sv	2026-12-23 04:18:12.352656444 +0000
+++ b/golconda_sram_64x64.sv	2026-12-23 04:18:12.360988728 +0000
@@ -1,13 +1,75 @@
 // 64x64 single-port SRAM wrapper
 module golconda_sram_64x64 (
   input  logic        clk,
+  input  logic        rst_n,
+  input  logic        test_enable,
   input  logic        enable,
   input  logic        write,
   input  logic [5:0]  address,
   input  logic [63:0] write_data,
-  output logic [63:0] read_data
+  output logic [63:0] read_data,
+  input  logic        bist_select,
+  input  logic        bist_men,
+  input  logic        bist_wen,
+  input  logic        bist_ren,
+  input  logic [5:0]  bist_address,
+  input  logic        bist_even,
+  input  logic        bist_odd,
+  input  logic        bist_clear,
+  output logic        bist_fail
 );
 
+  // Register the self-test bus beside the macro
+  logic       bist_clk;
+  logic       port_enable;
+  logic       port_men;
+  logic       port_wen;
+  logic       port_ren;
+  logic [5:0] port_address;
+  logic       port_even;
+  logic       port_odd;
+
+  golconda_clock_gate u_bist_gate (
+    .clk        (clk),
+    .enable     (bist_select),
+    .test_enable(test_enable),
+    .gated_clk  (bist_clk)
+  );
+
+  // Run the plain-clock flags only around this macro's test and in reset
+  logic flag_clk;
+  logic flags_active;
+  logic read_done;
+  logic read_compare;
+  logic read_judge;
+
+  assign flags_active = bist_select || port_enable || read_done || read_compare || read_judge || bist_clear || !rst_n;
+
+  golconda_clock_gate u_flag_gate (
+    .clk        (clk),
+    .enable     (flags_active),
+    .test_enable(test_enable),
+    .gated_clk  (flag_clk)
+  );
+
+  always_ff @(posedge bist_clk) begin
+    port_men <= bist_men;
+    port_wen <= bist_wen;
+    port_ren <= bist_ren;
+    port_address <= bist_address;
+    port_even <= bist_even;
+    port_odd <= bist_odd;
+  end
+
+  always_ff @(posedge flag_clk) begin
+    if (!rst_n) begin
+      port_enable <= 1'b0;
+    end else begin
+      port_enable <= bist_select;
+    end
+  end
+
+  // Keep scan shifting and reset edges off the self-test port
   RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
     .A_CLK      (clk),
     .A_MEN      (enable),
@@ -18,14 +80,81 @@
     .A_DLY      (1'b1),
     .A_DOUT     (read_data),
     .A_BM       ({64{1'b1}}),
-    .A_BIST_CLK (1'b0),
-    .A_BIST_EN  (1'b0),
-    .A_BIST_MEN (1'b0),
-    .A_BIST_WEN (1'b0),
-    .A_BIST_REN (1'b0),
-    .A_BIST_ADDR(6'd0),
-    .A_BIST_DIN (64'd0),
-    .A_BIST_BM  (64'd0)
+    .A_BIST_CLK (clk),
+    .A_BIST_EN  (port_enable && !test_enable),
+    .A_BIST_MEN (port_men && rst_n && !test_enable),
+    .A_BIST_WEN (port_wen),
+    .A_BIST_REN (port_ren),
+    .A_BIST_ADDR(port_address),
+    .A_BIST_DIN ({32{port_odd, port_even}}),
+    .A_BIST_BM  ({64{1'b1}})
   );
 
+  // Follow a self-test read to the capture register
+  logic read_even;
+  logic read_odd;
+
+  always_ff @(posedge flag_clk) begin
+    if (!rst_n) begin
+      read_done <= 1'b0;
+      read_compare <= 1'b0;
+      read_judge <= 1'b0;
+    end else begin
+      read_done <= port_enable && port_men && port_ren;
+      read_compare <= read_done;
+      read_judge <= read_compare;
+    end
+  end
+
+  always_ff @(posedge bist_clk) begin
+    read_even <= port_even;
+    read_odd <= port_odd;
+  end
+
+  // Capture the read word with its expected values
+  logic        capture_clk;
+  logic [63:0] capture;
+  logic        expected_even;
+  logic        expected_odd;
+
+  golconda_clock_gate u_capture_gate (
+    .clk        (clk),
+    .enable     (read_done),
+    .test_enable(test_enable),
+    .gated_clk  (capture_clk)
+  );
+
+  always_ff @(posedge capture_clk) begin
+    capture <= read_data;
+    expected_even <= read_even;
+    expected_odd <= read_odd;
+  end
+
+  // Compare in groups of eight bits, registered, because the capture
+  // register spreads along the macro's whole pin edge
+  logic       compare_clk;
+  logic [7:0] group_differs;
+
+  golconda_clock_gate u_compare_gate (
+    .clk        (clk),
+    .enable     (read_compare),
+    .test_enable(test_enable),
+    .gated_clk  (compare_clk)
+  );
+
+  always_ff @(posedge compare_clk) begin
+    for (int group = 0; group < 8; group++) begin
+      group_differs[group] <= capture[8*group +: 8] != {4{expected_odd, expected_even}};
+    end
+  end
+
+  // Keep the fail bit until the next START
+  always_ff @(posedge flag_clk) begin
+    if (!rst_n || bist_clear) begin
+      bist_fail <= 1'b0;
+    end else if (read_judge && |group_differs) begin
+      bist_fail <= 1'b1;
+    end
+  end
+
 endmodule
