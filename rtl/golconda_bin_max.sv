// Bin power, best bin, metric stores and rescore results
module golconda_bin_max
  import golconda_pkg::*;
#(
  localparam int LANES = 2 * FFT_BRANCHES,
  localparam int LANE_BITS = (LANES >= 8) ? 3 : (LANES >= 4) ? 2 : 1,
  localparam int SERIAL_BITS = 5 - LANE_BITS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_clk,
  input  logic abort,

  input  logic command_start,
  input  logic cmd_channel,
  input  logic [OFFSET_W-1:0] cmd_offset,
  input  logic [11:0] cmd_count,
  input  logic cmd_rescore,
  input  logic [BIN_W-1:0] cmd_bin,
  input  logic [4:0] metric_shift,
  output logic done,

  input  logic fft_valid,
  input  logic fft_first,
  input  logic fft_last,
  input  logic [SERIAL_BITS-1:0] fft_time,
  input  logic [LANES-1:0][FFT_W-1:0] fft_re,
  input  logic [LANES-1:0][FFT_W-1:0] fft_im,

  output logic metric_write,
  output logic scan_done,
  output logic [SUM_W-1:0] window_sum,
  output logic res_valid,
  output logic [OFFSET_W-1:0] res_offset,
  output logic [BIN_W-1:0] res_bin,
  output logic signed [FFT_W-1:0] res_i,
  output logic signed [FFT_W-1:0] res_q,
  output logic [POWER_W-1:0] res_power,

  input  logic mr_req,
  input  logic mr_channel,
  input  logic [8:0] mr_addr,
  output logic mr_ready,
  output logic mr_rvalid,
  output logic [63:0] mr_rdata
);

  localparam int LEVELS = LANE_BITS;
  // outputs stay within 5,570 in magnitude, so 14 bits of each are squared
  localparam int REACH_W = 14;
  localparam int SQUARE_W = 2 * REACH_W;
  localparam int CANDIDATE_W = SQUARE_W + BIN_W;

  // command
  logic channel;
  logic rescore;
  logic [BIN_W-1:0] centre_bin;
  logic [4:0] shift;
  logic [OFFSET_W-1:0] offset;
  logic [11:0] remaining;

  always_ff @(posedge data_clk) begin
    if (command_start) begin
      channel <= cmd_channel;
      rescore <= cmd_rescore;
      centre_bin <= cmd_bin;
      shift <= metric_shift;
    end
  end

  // power of every lane
  logic lane_valid;
  logic lane_first;
  logic lane_last;
  logic [LANES-1:0][SQUARE_W-1:0] lane_power;
  logic [LANES-1:0][BIN_W-1:0] lane_bin;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= fft_valid;
    end
  end

  logic signed [REACH_W-1:0] square_re [LANES];
  logic signed [REACH_W-1:0] square_im [LANES];
  logic signed [SQUARE_W-1:0] power_re [LANES];
  logic signed [SQUARE_W-1:0] power_im [LANES];
  logic [LANES-1:0][4:0] position;
  logic [LANES-1:0][BIN_W-1:0] fft_bin;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      square_re[lane] = fft_re[lane][REACH_W-1:0];
      square_im[lane] = fft_im[lane][REACH_W-1:0];
      power_re[lane] = square_re[lane] * square_re[lane];
      power_im[lane] = square_im[lane] * square_im[lane];
      position[lane] = {fft_time, LANE_BITS'(lane)};
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        fft_bin[lane][bit_index] = position[lane][4-bit_index];
      end
    end
  end

  always_ff @(posedge data_clk) begin
    lane_first <= fft_first;
    lane_last <= fft_last;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_power[lane] <= power_re[lane] + power_im[lane];
      lane_bin[lane] <= fft_bin[lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst_n && fft_valid) begin
        assert (fft_re[lane][FFT_W-1:REACH_W-1] == '0 || fft_re[lane][FFT_W-1:REACH_W-1] == '1);
        assert (fft_im[lane][FFT_W-1:REACH_W-1] == '0 || fft_im[lane][FFT_W-1:REACH_W-1] == '1);
      end
    end
  end

  // best lane, one tree level per cycle
  logic [LEVELS:0] tree_valid;
  logic [LEVELS:0] tree_first;
  logic [LEVELS:0] tree_last;
  logic [CANDIDATE_W-1:0] tree [LEVELS+1][LANES];

  function automatic logic better(input logic [CANDIDATE_W-1:0] a, input logic [CANDIDATE_W-1:0] b);
    return a[CANDIDATE_W-1:BIN_W] > b[CANDIDATE_W-1:BIN_W]
           || (a[CANDIDATE_W-1:BIN_W] == b[CANDIDATE_W-1:BIN_W] && a[BIN_W-1:0] < b[BIN_W-1:0]);
  endfunction

  assign tree_valid[0] = lane_valid;
  assign tree_first[0] = lane_first;
  assign tree_last[0] = lane_last;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      tree[0][lane] = {lane_power[lane], lane_bin[lane]};
    end
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    always_ff @(posedge clk) begin
      if (!rst_n || abort) begin
        tree_valid[level] <= 1'b0;
      end else begin
        tree_valid[level] <= tree_valid[level-1];
      end
    end

    always_ff @(posedge data_clk) begin
      tree_first[level] <= tree_first[level-1];
      tree_last[level] <= tree_last[level-1];
      for (int node = 0; node < (LANES >> level); node++) begin
        tree[level][node] <= better(tree[level-1][2*node+1], tree[level-1][2*node]) ? tree[level-1][2*node+1]
                                                                                     : tree[level-1][2*node];
      end
    end
  end

  // best over the transform
  logic [CANDIDATE_W-1:0] best;
  logic best_valid;
  logic [CANDIDATE_W-1:0] tree_best;

  assign tree_best = tree[LEVELS][0];

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= tree_valid[LEVELS] && tree_last[LEVELS];
    end
  end

  always_ff @(posedge data_clk) begin
    if (tree_valid[LEVELS]) begin
      if (tree_first[LEVELS] || better(tree_best, best)) begin
        best <= tree_best;
      end
    end
  end

  // scale and saturate the metric
  logic [SQUARE_W-1:0] scaled;
  logic [METRIC_W-1:0] best_metric;
  logic entry_valid;
  logic [15:0] entry;

  assign scaled = best[CANDIDATE_W-1:BIN_W] >> shift;
  assign best_metric = scaled[SQUARE_W-1:METRIC_W] != '0 ? {METRIC_W{1'b1}} : scaled[METRIC_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= best_valid && !rescore;
    end
  end

  always_ff @(posedge data_clk) begin
    if (best_valid) begin
      entry <= {best[BIN_W-1:0], best_metric};
    end
  end

  // rescore capture of the three bins
  logic [BIN_W-1:0] target [3];
  logic [2:0][FFT_W-1:0] captured_re;
  logic [2:0][FFT_W-1:0] captured_im;
  logic [2:0][SQUARE_W-1:0] captured_power;
  logic [2:0] hit;
  logic [LANE_BITS-1:0] hit_lane [3];
  logic [1:0] emit_count;
  logic emitting;

  assign target[0] = centre_bin - BIN_W'(1);
  assign target[1] = centre_bin;
  assign target[2] = centre_bin + BIN_W'(1);

  // take the outputs as they leave the FFT, their power a cycle later
  always_ff @(posedge data_clk) begin
    for (int choice = 0; choice < 3; choice++) begin
      hit[choice] <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (fft_valid && fft_bin[lane] == target[choice]) begin
          captured_re[choice] <= fft_re[lane];
          captured_im[choice] <= fft_im[lane];
          hit[choice] <= 1'b1;
          hit_lane[choice] <= LANE_BITS'(lane);
        end
      end
      if (hit[choice]) begin
        captured_power[choice] <= lane_power[hit_lane[choice]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      emitting <= 1'b0;
      emit_count <= 2'd0;
      res_valid <= 1'b0;
    end else begin
      res_valid <= emitting;
      if (lane_valid && lane_last && rescore) begin
        emitting <= 1'b1;
        emit_count <= 2'd0;
      end else if (emitting) begin
        emit_count <= emit_count + 2'd1;
        if (emit_count == 2'd2) begin
          emitting <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (emitting) begin
      res_offset <= offset;
      case (emit_count)
        2'd0: begin
          res_bin <= target[0];
          res_i <= captured_re[0];
          res_q <= captured_im[0];
          res_power <= POWER_W'(captured_power[0]);
        end
        2'd1: begin
          res_bin <= target[1];
          res_i <= captured_re[1];
          res_q <= captured_im[1];
          res_power <= POWER_W'(captured_power[1]);
        end
        default: begin
          res_bin <= target[2];
          res_i <= captured_re[2];
          res_q <= captured_im[2];
          res_power <= POWER_W'(captured_power[2]);
        end
      endcase
    end
  end

  // metric store port registers
  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_READ,
    FLUSH_WAIT,
    FLUSH_CAPTURE,
    FLUSH_MERGE
  } flush_state_t;

  flush_state_t flush_state;
  logic bank_access;
  logic [1:0] macro_enable;
  logic macro_write;
  logic [8:0] macro_address;
  logic [63:0] macro_data;
  logic [63:0] macro_out [2];
  logic [1:0] read_issued;
  logic [63:0] read_word [2];
  logic [2:0] picker_read;
  logic [2:0] picker_channel;
  logic [63:0] lane_buffer;
  logic [3:0] lane_mask;
  logic [8:0] flush_address;
  logic flush_last;
  logic [63:0] merged;

  assign bank_access = flush_state == FLUSH_READ || flush_state == FLUSH_MERGE;
  assign mr_ready = !bank_access;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      merged[16*lane +: 16] = lane_mask[lane] ? lane_buffer[16*lane +: 16] : read_word[channel][16*lane +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= 2'b00;
      macro_write <= 1'b0;
      read_issued <= 2'b00;
    end else begin
      read_issued <= macro_enable & {2{!macro_write}};
      if (bank_access) begin
        macro_enable <= channel ? 2'b10 : 2'b01;
        macro_write <= flush_state == FLUSH_MERGE;
      end else if (mr_req) begin
        macro_enable <= mr_channel ? 2'b10 : 2'b01;
        macro_write <= 1'b0;
      end else begin
        macro_enable <= 2'b00;
        macro_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bank_access) begin
      macro_address <= flush_address;
    end else if (mr_req) begin
      macro_address <= mr_addr;
    end
    if (flush_state == FLUSH_MERGE) begin
      macro_data <= merged;
    end
  end

  golconda_sram_512x64 u_metric_ch0 (
    .clk       (clk),
    .enable    (macro_enable[0]),
    .write     (macro_write),
    .address   (macro_address),
    .write_data(macro_data),
    .read_data (macro_out[0])
  );

  golconda_sram_512x64 u_metric_ch1 (
    .clk       (clk),
    .enable    (macro_enable[1]),
    .write     (macro_write),
    .address   (macro_address),
    .write_data(macro_data),
    .read_data (macro_out[1])
  );

  // capture read data next to each macro
  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (read_issued[index]) begin
        read_word[index] <= macro_out[index];
      end
    end
  end

  // picker reads return three cycles after acceptance
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      picker_read <= 3'b000;
      mr_rvalid <= 1'b0;
    end else begin
      picker_read <= {picker_read[1:0], mr_req && mr_ready};
      mr_rvalid <= picker_read[2];
    end
  end

  always_ff @(posedge clk) begin
    picker_channel <= {picker_channel[1:0], mr_channel};
    if (picker_read[2]) begin
      mr_rdata <= read_word[picker_channel[2]];
    end
  end

  // collect four entries per word, then read, merge and write it
  logic entry_last;

  assign entry_last = remaining == 12'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      flush_state <= FLUSH_IDLE;
      lane_mask <= 4'b0000;
      flush_last <= 1'b0;
      scan_done <= 1'b0;
    end else begin
      scan_done <= 1'b0;
      if (entry_valid) begin
        lane_mask[offset[1:0]] <= 1'b1;
        if (offset[1:0] == 2'd3 || entry_last) begin
          flush_state <= FLUSH_READ;
          flush_last <= entry_last;
        end
      end
      case (flush_state)
        FLUSH_READ: flush_state <= FLUSH_WAIT;
        FLUSH_WAIT: flush_state <= FLUSH_CAPTURE;
        FLUSH_CAPTURE: flush_state <= FLUSH_MERGE;
        FLUSH_MERGE: begin
          flush_state <= FLUSH_IDLE;
          lane_mask <= 4'b0000;
          scan_done <= flush_last;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge data_clk) begin
    if (entry_valid) begin
      // Decode the lane instead of indexing by it. A variable part-select write
      // reaches the netlist as a shift whose out-of-range selects simulate as zeros.
      for (int lane = 0; lane < 4; lane++) begin
        if (offset[1:0] == 2'(lane)) begin
          lane_buffer[16*lane +: 16] <= entry;
        end
      end
      flush_address <= offset[10:2];
    end
  end

  // offsets, counts and the window sum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_sum <= '0;
      metric_write <= 1'b0;
      offset <= '0;
      remaining <= '0;
      done <= 1'b0;
    end else begin
      metric_write <= 1'b0;
      done <= 1'b0;
      if (command_start) begin
        offset <= cmd_offset;
        remaining <= cmd_count;
        if (!cmd_rescore) begin
          window_sum <= '0;
        end
      end
      if (entry_valid) begin
        window_sum <= window_sum + SUM_W'(entry[METRIC_W-1:0]);
        metric_write <= 1'b1;
      end
      if (entry_valid || (emitting && emit_count == 2'd2)) begin
        offset <= offset + OFFSET_W'(1);
        remaining <= remaining - 12'd1;
      end
      if (rescore && emitting && emit_count == 2'd2 && remaining == 12'd1) begin
        done <= 1'b1;
      end
      if (flush_state == FLUSH_MERGE && flush_last) begin
        done <= 1'b1;
      end
      if (abort) begin
        remaining <= '0;
      end
    end
  end

endmodule
