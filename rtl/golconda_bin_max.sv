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

  localparam int PAIRS = LANES / 2;
  localparam int DEPTH = 1 << SERIAL_BITS;
  localparam int PAIR_BITS = LANE_BITS - 1;

  // Outputs stay within 5,570 in magnitude, so 14 bits of each are squared
  // and a power is below 2^26.
  localparam int REACH_W = 14;
  localparam int POWER_BITS = 26;
  localparam int CANDIDATE_W = POWER_BITS + BIN_W;

  // timeline from the first output
  localparam int METRIC_TIME = 19;
  localparam int READ_TIME = 19;
  localparam int ENTRY_TIME = 20;
  localparam int WRITE_TIME = 22;
  localparam int FINISH_TIME = 23;

  // hold the command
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

  // count the timeline of each transform
  logic sweep_active;
  logic [4:0] sweep_time;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      sweep_active <= 1'b0;
    end else if (fft_valid && fft_first) begin
      sweep_active <= 1'b1;
    end else if (sweep_time == 5'(FINISH_TIME)) begin
      sweep_active <= 1'b0;
    end
  end

  always_ff @(posedge data_clk) begin
    if (fft_valid && fft_first) begin
      sweep_time <= 5'd1;
    end else if (sweep_active) begin
      sweep_time <= sweep_time + 5'd1;
    end
  end

  // At two branches a transform can start 24 cycles after the previous one,
  // which is exactly the length of the timeline.
  always_ff @(posedge clk) begin
    if (rst_n && fft_valid) begin
      assert (fft_first ? !sweep_active : sweep_active && sweep_time == 5'(fft_time));
      assert (fft_last == (fft_time == SERIAL_BITS'(DEPTH - 1)));
    end
  end

  // check the output range
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst_n && fft_valid) begin
        assert (fft_re[lane][FFT_W-1:REACH_W-1] == '0 || fft_re[lane][FFT_W-1:REACH_W-1] == '1);
        assert (fft_im[lane][FFT_W-1:REACH_W-1] == '0 || fft_im[lane][FFT_W-1:REACH_W-1] == '1);
      end
    end
  end

  // name the bin of a step on a path
  function automatic logic [BIN_W-1:0] bin_of(input logic [3:0] step, input logic path);
    logic [4:0] position;
    position = {step[SERIAL_BITS-1:0], step[3:SERIAL_BITS], path};
    for (int index = 0; index < 5; index++) begin
      bin_of[index] = position[4-index];
    end
  endfunction

  // take pair 0 straight from the FFT
  logic load_valid;
  logic [3:0] load_step;
  logic [PAIR_BITS-1:0] load_pair;
  logic signed [REACH_W-1:0] source_re [2][PAIRS];
  logic signed [REACH_W-1:0] source_im [2][PAIRS];

  assign load_valid = fft_valid || (sweep_active && !sweep_time[4]);
  assign load_step = fft_valid ? 4'(fft_time) : sweep_time[3:0];
  assign load_pair = load_step[3:SERIAL_BITS];

  for (genvar path = 0; path < 2; path++) begin : g_direct
    assign source_re[path][0] = fft_re[path][REACH_W-1:0];
    assign source_im[path][0] = fft_im[path][REACH_W-1:0];
  end

  // Pair m waits m blocks. Each chain fills with the transform and holds
  // until its turn, so that it is clocked only while its data move.
  for (genvar pair = 1; pair < PAIRS; pair++) begin : g_pair
    for (genvar path = 0; path < 2; path++) begin : g_path
      logic signed [REACH_W-1:0] held_re [DEPTH];
      logic signed [REACH_W-1:0] held_im [DEPTH];

      always_ff @(posedge data_clk) begin
        if (fft_valid || (load_valid && load_pair == PAIR_BITS'(pair))) begin
          held_re[0] <= fft_re[2*pair+path][REACH_W-1:0];
          held_im[0] <= fft_im[2*pair+path][REACH_W-1:0];
          for (int stage = 1; stage < DEPTH; stage++) begin
            held_re[stage] <= held_re[stage-1];
            held_im[stage] <= held_im[stage-1];
          end
        end
      end

      assign source_re[path][pair] = held_re[DEPTH-1];
      assign source_im[path][pair] = held_im[DEPTH-1];
    end
  end

  // pick the rescore targets
  logic [BIN_W-1:0] target [3];
  logic signed [REACH_W-1:0] captured_re [3];
  logic signed [REACH_W-1:0] captured_im [3];
  logic emit_load;
  logic [1:0] emit_index;

  assign target[0] = centre_bin - BIN_W'(1);
  assign target[1] = centre_bin;
  assign target[2] = centre_bin + BIN_W'(1);

  // A captured bin enters path 0 in cycle 17, 19 or 21 and stays for two
  // cycles, so that it leaves together with its power.
  assign emit_load = rescore && sweep_active && sweep_time[4:3] == 2'b10 && sweep_time[0] && sweep_time[2:1] != 2'b11;
  assign emit_index = sweep_time[2:1];

  // load two outputs per step
  logic square_valid;
  logic [3:0] square_step;
  logic signed [REACH_W-1:0] square_re [2];
  logic signed [REACH_W-1:0] square_im [2];

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= load_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    if (load_valid) begin
      square_step <= load_step;
      for (int path = 0; path < 2; path++) begin
        square_re[path] <= source_re[path][load_pair];
        square_im[path] <= source_im[path][load_pair];
      end
    end else if (emit_load) begin
      case (emit_index)
        2'd0: begin
          square_re[0] <= captured_re[0];
          square_im[0] <= captured_im[0];
        end
        2'd1: begin
          square_re[0] <= captured_re[1];
          square_im[0] <= captured_im[1];
        end
        default: begin
          square_re[0] <= captured_re[2];
          square_im[0] <= captured_im[2];
        end
      endcase
    end
  end

  // Targets never differ by 16, so at most one of them falls in a step and
  // its path selects the one capture source.
  logic [2:0] hit;
  logic hit_path;
  logic signed [REACH_W-1:0] hit_re;
  logic signed [REACH_W-1:0] hit_im;

  always_comb begin
    hit_path = 1'b0;
    for (int choice = 0; choice < 3; choice++) begin
      hit[choice] = rescore && square_valid && bin_of(square_step, target[choice][4]) == target[choice];
      hit_path = hit_path | (hit[choice] & target[choice][4]);
    end
  end

  assign hit_re = square_re[hit_path];
  assign hit_im = square_im[hit_path];

  always_ff @(posedge data_clk) begin
    for (int choice = 0; choice < 3; choice++) begin
      if (hit[choice]) begin
        captured_re[choice] <= hit_re;
        captured_im[choice] <= hit_im;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((hit & (hit - 3'd1)) == 3'd0);
    end
  end

  // square and add
  logic power_valid;
  logic [3:0] power_step;
  logic [POWER_BITS-1:0] power [2];
  logic signed [2*REACH_W-1:0] product_re [2];
  logic signed [2*REACH_W-1:0] product_im [2];

  always_comb begin
    for (int path = 0; path < 2; path++) begin
      product_re[path] = square_re[path] * square_re[path];
      product_im[path] = square_im[path] * square_im[path];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= square_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    power_step <= square_step;
    for (int path = 0; path < 2; path++) begin
      power[path] <= product_re[path][POWER_BITS-1:0] + product_im[path][POWER_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && square_valid) begin
      for (int path = 0; path < 2; path++) begin
        assert (int'(square_re[path]) * int'(square_re[path]) + int'(square_im[path]) * int'(square_im[path])
                < 2 ** POWER_BITS);
      end
    end
  end

  // keep the larger power of the step
  logic candidate_valid;
  logic candidate_first;
  logic [CANDIDATE_W-1:0] candidate;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= power_valid;
    end
  end

  // Path 1 holds bin b + 16 of the step, so it wins only with a larger power.
  always_ff @(posedge data_clk) begin
    candidate_first <= power_step == 4'd0;
    candidate <= power[1] > power[0] ? {power[1], bin_of(power_step, 1'b1)} : {power[0], bin_of(power_step, 1'b0)};
  end

  // keep the best bin of the transform
  logic [CANDIDATE_W-1:0] best;

  function automatic logic better(input logic [CANDIDATE_W-1:0] a, input logic [CANDIDATE_W-1:0] b);
    return {a[CANDIDATE_W-1:BIN_W], ~a[BIN_W-1:0]} > {b[CANDIDATE_W-1:BIN_W], ~b[BIN_W-1:0]};
  endfunction

  always_ff @(posedge data_clk) begin
    if (candidate_valid && (candidate_first || better(candidate, best))) begin
      best <= candidate;
    end
  end

  // scale and saturate the metric
  logic [POWER_BITS-1:0] scaled;
  logic [METRIC_W-1:0] best_metric;
  logic [15:0] entry;

  assign scaled = best[CANDIDATE_W-1:BIN_W] >> shift;

  always_ff @(posedge data_clk) begin
    if (sweep_time == 5'(METRIC_TIME)) begin
      best_metric <= scaled[POWER_BITS-1:METRIC_W] != '0 ? {METRIC_W{1'b1}} : scaled[METRIC_W-1:0];
    end
  end

  assign entry = {best[BIN_W-1:0], best_metric};

  // drive the rescore results from path 0
  logic res_time;

  assign res_time = rescore && sweep_active && sweep_time[4:3] == 2'b10 && !sweep_time[0] && sweep_time[2:1] != 2'b00;
  assign res_offset = offset;
  assign res_bin = centre_bin + BIN_W'(sweep_time[2:1]) - BIN_W'(2);
  assign res_i = FFT_W'(square_re[0]);
  assign res_q = FFT_W'(square_im[0]);
  assign res_power = POWER_W'(power[0]);

  // share the macro port with the picker
  logic scan_step;
  logic bank_access;
  logic merge_time;
  logic [1:0] macro_enable;
  logic macro_write;
  logic [8:0] macro_address;
  logic [63:0] macro_out [2];
  logic [1:0] read_issued;
  logic [63:0] read_word [2];
  logic [2:0] picker_read;
  logic [2:0] picker_channel;
  logic [63:0] source_word;
  logic [63:0] merged;

  assign scan_step = !rescore && sweep_active;
  assign merge_time = scan_step && sweep_time == 5'(WRITE_TIME);
  assign bank_access = merge_time || (scan_step && sweep_time == 5'(READ_TIME));
  assign mr_ready = !bank_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= 2'b00;
      macro_write <= 1'b0;
      read_issued <= 2'b00;
    end else begin
      read_issued <= macro_enable & {2{!macro_write}};
      if (bank_access) begin
        macro_enable <= channel ? 2'b10 : 2'b01;
        macro_write <= merge_time;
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
      macro_address <= offset[10:2];
    end else if (mr_req) begin
      macro_address <= mr_addr;
    end
  end

  // The merged word is built in mr_rdata, which also drives the write data of
  // both macros. No picker read returns in the cycle of a merge.
  golconda_sram_512x64 u_metric_ch0 (
    .clk       (clk),
    .enable    (macro_enable[0]),
    .write     (macro_write),
    .address   (macro_address),
    .write_data(mr_rdata),
    .read_data (macro_out[0])
  );

  golconda_sram_512x64 u_metric_ch1 (
    .clk       (clk),
    .enable    (macro_enable[1]),
    .write     (macro_write),
    .address   (macro_address),
    .write_data(mr_rdata),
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

  // return picker reads three cycles after acceptance
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      picker_read <= 3'b000;
      mr_rvalid <= 1'b0;
    end else begin
      picker_read <= {picker_read[1:0], mr_req && mr_ready};
      mr_rvalid <= picker_read[2];
    end
  end

  // replace the offset's lane in a merge
  assign source_word = read_word[merge_time ? channel : picker_channel[2]];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      merged[16*lane +: 16] = merge_time && offset[1:0] == 2'(lane) ? entry : source_word[16*lane +: 16];
    end
  end

  always_ff @(posedge clk) begin
    picker_channel <= {picker_channel[1:0], mr_channel};
    if (picker_read[2] || merge_time) begin
      mr_rdata <= merged;
    end
  end

  // pulse the outputs
  logic entry_time;
  logic last_time;
  logic finish_time;

  assign entry_time = scan_step && sweep_time == 5'(ENTRY_TIME);
  assign last_time = sweep_active && sweep_time == 5'(WRITE_TIME) && remaining == 12'd1;
  assign finish_time = sweep_active && sweep_time == 5'(FINISH_TIME);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      metric_write <= 1'b0;
      res_valid <= 1'b0;
      scan_done <= 1'b0;
      done <= 1'b0;
    end else begin
      metric_write <= entry_time;
      res_valid <= res_time;
      done <= last_time;
      scan_done <= last_time && !rescore;
    end
  end

  // advance offsets, counts and the window sum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_sum <= '0;
      offset <= '0;
      remaining <= '0;
    end else begin
      if (command_start) begin
        offset <= cmd_offset;
        remaining <= cmd_count;
        if (!cmd_rescore) begin
          window_sum <= '0;
        end
      end
      if (entry_time) begin
        window_sum <= window_sum + SUM_W'(best_metric);
      end
      if (finish_time) begin
        offset <= offset + OFFSET_W'(1);
        remaining <= remaining - 12'd1;
      end
      if (abort) begin
        remaining <= '0;
      end
    end
  end

endmodule
