// 32-point radix-2 DIF FFT, memory based
module golconda_fft
  import golconda_pkg::*;
#(
  localparam int LANES = 2 * FFT_BRANCHES,
  localparam int LANE_BITS = (LANES >= 8) ? 3 : (LANES >= 4) ? 2 : 1,
  localparam int SERIAL_BITS = 5 - LANE_BITS,
  localparam int DEPTH = 32 / LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_clk,
  input  logic test_enable,
  input  logic abort,

  output logic load_ready,
  input  logic load_claim,
  input  logic load_valid,
  input  logic signed [PSUM_W-1:0] load_re,
  input  logic signed [PSUM_W-1:0] load_im,

  output logic out_valid,
  output logic out_first,
  output logic out_last,
  output logic [SERIAL_BITS-1:0] out_time,
  output logic [LANES-1:0][FFT_W-1:0] out_re,
  output logic [LANES-1:0][FFT_W-1:0] out_im,
  output logic idle
);

  localparam int WORD_W = 2 * FFT_W;
  localparam int DIFF_W = FFT_W + 1;
  localparam int PRODUCT_W = DIFF_W + 10;

  function automatic logic [SERIAL_BITS-1:0] rotate_right(input logic [SERIAL_BITS-1:0] value, input logic [2:0] times);
    logic [SERIAL_BITS-1:0] result;
    result = value;
    for (int n = 0; n < 5; n++) begin
      if (n < times) begin
        result = {result[0], result[SERIAL_BITS-1:1]};
      end
    end
    return result;
  endfunction

  function automatic logic [LANE_BITS-1:0] rotate_lane_left(input logic [LANE_BITS-1:0] value);
    logic [LANE_BITS:0] doubled;
    doubled = {value, value[LANE_BITS-1]};
    return doubled[LANE_BITS-1:0];
  endfunction

  // twiddle index of the butterfly whose upper input sits at position
  function automatic logic [3:0] twiddle_index(input logic [2:0] stage, input logic [4:0] position);
    logic [4:0] index;
    logic [3:0] result;
    index = position;
    for (int n = 0; n < 5; n++) begin
      if (n < stage) begin
        index = {index[0], index[4:1]};
      end
    end
    case (stage)
      3'd1: result = index[3:0];
      3'd2: result = {index[2:0], 1'b0};
      3'd3: result = {index[1:0], 2'b0};
      3'd4: result = {index[0], 3'b0};
      default: result = 4'd0;
    endcase
    return result;
  endfunction

  // twiddle as wr, wi - wr and wr + wi for a three-multiplier rotation
  function automatic logic [28:0] twiddle(input logic [3:0] index);
    logic [17:0] result;
    logic signed [9:0] real_part;
    logic signed [9:0] imaginary_part;
    case (index)
      4'd0: result = {9'sd255, 9'sd0};
      4'd1: result = {9'sd251, -9'sd50};
      4'd2: result = {9'sd237, -9'sd98};
      4'd3: result = {9'sd213, -9'sd142};
      4'd4: result = {9'sd181, -9'sd181};
      4'd5: result = {9'sd142, -9'sd213};
      4'd6: result = {9'sd98, -9'sd237};
      4'd7: result = {9'sd50, -9'sd251};
      4'd8: result = {9'sd0, -9'sd255};
      4'd9: result = {-9'sd50, -9'sd251};
      4'd10: result = {-9'sd98, -9'sd237};
      4'd11: result = {-9'sd142, -9'sd213};
      4'd12: result = {-9'sd181, -9'sd181};
      4'd13: result = {-9'sd213, -9'sd142};
      4'd14: result = {-9'sd237, -9'sd98};
      default: result = {-9'sd251, -9'sd50};
    endcase
    real_part = 10'(signed'(result[17:9]));
    imaginary_part = 10'(signed'(result[8:0]));
    return {result[17:9], imaginary_part - real_part, real_part + imaginary_part};
  endfunction

  // slot bookkeeping
  logic [SERIAL_BITS:0] cycle_count;
  logic block_stream;
  logic [SERIAL_BITS-1:0] block_time;
  logic block_end;
  logic [1:0] stream_active;
  logic [1:0] stream_slot [2];
  logic [2:0] stream_stage [2];
  logic [1:0] free_slots;
  logic [1:0] loaded_count;
  logic [1:0] load_slot;
  logic [4:0] load_index;
  logic [1:0] take_slot;
  logic load_done;
  logic take;
  logic release_slot;

  assign block_stream = cycle_count[SERIAL_BITS];
  assign block_time = cycle_count[SERIAL_BITS-1:0];
  assign block_end = block_time == SERIAL_BITS'(DEPTH - 1);
  assign load_done = load_valid && load_index == 5'd31;
  assign take = block_end && !stream_active[!block_stream] && loaded_count != 2'd0;
  assign release_slot = block_end && stream_active[block_stream] && stream_stage[block_stream] == 3'd5;
  assign load_ready = free_slots != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      cycle_count <= '0;
      stream_active <= 2'b00;
      stream_slot[0] <= 2'd0;
      stream_slot[1] <= 2'd0;
      stream_stage[0] <= 3'd1;
      stream_stage[1] <= 3'd1;
      free_slots <= 2'd3;
      loaded_count <= 2'd0;
      load_slot <= 2'd0;
      load_index <= 5'd0;
      take_slot <= 2'd0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
      free_slots <= free_slots - 2'(load_claim) + 2'(release_slot);
      loaded_count <= loaded_count + 2'(load_done) - 2'(take);

      // load partial sums in natural order
      if (load_valid) begin
        load_index <= load_index + 5'd1;
      end
      if (load_done) begin
        load_slot <= (load_slot == 2'd2) ? 2'd0 : load_slot + 2'd1;
      end

      // finish the block of this stream
      if (block_end && stream_active[block_stream]) begin
        if (stream_stage[block_stream] == 3'd5) begin
          stream_active[block_stream] <= 1'b0;
        end else begin
          stream_stage[block_stream] <= stream_stage[block_stream] + 3'd1;
        end
      end

      // give the other stream the oldest loaded slot
      if (take) begin
        stream_active[!block_stream] <= 1'b1;
        stream_slot[!block_stream] <= take_slot;
        stream_stage[!block_stream] <= 3'd1;
        take_slot <= (take_slot == 2'd2) ? 2'd0 : take_slot + 2'd1;
      end
    end
  end

  // read side
  logic read_valid;
  logic [1:0] read_slot;
  logic [2:0] read_stage;
  logic [SERIAL_BITS-1:0] read_address;

  assign read_valid = stream_active[block_stream];
  assign read_slot = stream_slot[block_stream];
  assign read_stage = stream_stage[block_stream];
  assign read_address = rotate_right(block_time, read_stage);

  // pipeline control
  logic valid_read;
  logic valid_read_delayed;
  logic valid_butterfly;
  logic valid_product;
  logic valid_result;
  logic [2:0] stage_read;
  logic [2:0] stage_read_delayed;
  logic [2:0] stage_butterfly;
  logic [2:0] stage_product;
  logic [2:0] stage_result;
  logic [1:0] slot_read;
  logic [1:0] slot_read_delayed;
  logic [1:0] slot_butterfly;
  logic [1:0] slot_product;
  logic [1:0] slot_result;
  logic [SERIAL_BITS-1:0] time_read;
  logic [SERIAL_BITS-1:0] time_read_delayed;
  logic [SERIAL_BITS-1:0] time_butterfly;
  logic [SERIAL_BITS-1:0] time_product;
  logic [SERIAL_BITS-1:0] time_result;

  logic pe_valid;
  logic [2:0] pe_stage;
  logic [1:0] pe_slot;
  logic [SERIAL_BITS-1:0] pe_time;

  // pair the times as the serial-parallel swap delivers them
  assign pe_valid = time_read[0] ? valid_read : valid_read_delayed;
  assign pe_stage = time_read[0] ? stage_read : stage_read_delayed;
  assign pe_slot = time_read[0] ? slot_read : slot_read_delayed;
  assign pe_time = time_read[0] ? {time_read[SERIAL_BITS-1:1], 1'b0} : time_read_delayed;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      valid_read <= 1'b0;
      valid_read_delayed <= 1'b0;
      valid_butterfly <= 1'b0;
      valid_product <= 1'b0;
      valid_result <= 1'b0;
    end else begin
      valid_read <= read_valid;
      valid_read_delayed <= valid_read;
      valid_butterfly <= pe_valid;
      valid_product <= valid_butterfly;
      valid_result <= valid_product;
    end
  end

  always_ff @(posedge data_clk) begin
    stage_read <= read_stage;
    slot_read <= read_slot;
    time_read <= block_time;
    stage_read_delayed <= stage_read;
    slot_read_delayed <= slot_read;
    time_read_delayed <= time_read;
    stage_butterfly <= pe_stage;
    slot_butterfly <= pe_slot;
    time_butterfly <= pe_time;
    stage_product <= stage_butterfly;
    slot_product <= slot_butterfly;
    time_product <= time_butterfly;
    stage_result <= stage_product;
    slot_result <= slot_product;
    time_result <= time_product;
  end

  // data memories, one per lane, three slots each
  logic [WORD_W-1:0] memory [3][LANES][DEPTH];
  logic [LANES-1:0][WORD_W-1:0] read_data;
  logic [LANES-1:0][WORD_W-1:0] shuffled;
  logic [LANES-1:0][WORD_W-1:0] result;
  logic write_back;
  logic [SERIAL_BITS-1:0] write_address;

  assign write_back = valid_result && stage_result != 3'd5;
  assign write_address = rotate_right(time_result, stage_result);

  always_ff @(posedge data_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      case (read_slot)
        2'd0: read_data[lane] <= memory[0][lane][read_address];
        2'd1: read_data[lane] <= memory[1][lane][read_address];
        default: read_data[lane] <= memory[2][lane][read_address];
      endcase
    end
  end

  // one write bus per slot, lane and pair of words, one clock gate per word
  localparam int GROUPS = (DEPTH >= 2) ? DEPTH / 2 : 1;
  localparam int GROUP_DEPTH = DEPTH / GROUPS;

  logic [WORD_W-1:0] write_value [3][LANES];
  logic [WORD_W-1:0] write_bus [3][LANES][GROUPS];
  logic write_enable [3][LANES][DEPTH];
  logic bus_open [3][LANES][GROUPS];

  // a slot that takes a partial sum is never in flight
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        write_value[slot][lane] = load_valid && load_slot == 2'(slot) ? {FFT_W'(load_re), FFT_W'(load_im)} : result[lane];
        for (int address = 0; address < DEPTH; address++) begin
          write_enable[slot][lane][address] = load_valid && load_slot == 2'(slot)
            ? load_index == 5'(address * LANES + lane)
            : write_back && slot_result == 2'(slot) && write_address == SERIAL_BITS'(address);
        end
      end
    end
  end

  // Hold a group's bus at zero unless one of its words is written, so that
  // the data pins behind stopped clocks stay still.
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int group = 0; group < GROUPS; group++) begin
          bus_open[slot][lane][group] = 1'b0;
          for (int address = group * GROUP_DEPTH; address < (group + 1) * GROUP_DEPTH; address++) begin
            bus_open[slot][lane][group] = bus_open[slot][lane][group] | write_enable[slot][lane][address];
          end
          write_bus[slot][lane][group] = bus_open[slot][lane][group] ? write_value[slot][lane] : '0;
        end
      end
    end
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      for (genvar address = 0; address < DEPTH; address++) begin : g_word
        logic word_clk;
        logic [WORD_W-1:0] word;

        golconda_clock_gate u_word_gate (
          .clk        (data_clk),
          .enable     (write_enable[slot][lane][address]),
          .test_enable(test_enable),
          .gated_clk  (word_clk)
        );

        always_ff @(posedge word_clk) begin
          word <= write_bus[slot][lane][address / GROUP_DEPTH];
        end

        assign memory[slot][lane][address] = word;
      end
    end
  end

  // rotate the lanes after the memories
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      shuffled[rotate_lane_left(LANE_BITS'(lane))] = read_data[lane];
    end
  end

  // butterflies
  for (genvar branch = 0; branch < FFT_BRANCHES; branch++) begin : g_branch
    logic [WORD_W-1:0] swap_low;
    logic [WORD_W-1:0] swap_high;
    logic [WORD_W-1:0] upper_in;
    logic [WORD_W-1:0] lower_in;
    logic signed [FFT_W-1:0] a_re;
    logic signed [FFT_W-1:0] a_im;
    logic signed [FFT_W-1:0] b_re;
    logic signed [FFT_W-1:0] b_im;
    logic signed [DIFF_W-1:0] sum_re;
    logic signed [DIFF_W-1:0] sum_im;
    logic [28:0] weight;
    logic signed [FFT_W-1:0] upper_re;
    logic signed [FFT_W-1:0] upper_im;
    logic signed [DIFF_W-1:0] diff_re;
    logic signed [DIFF_W-1:0] diff_im;
    logic signed [DIFF_W:0] diff_sum;
    logic signed [8:0] weight_re;
    logic signed [9:0] weight_difference;
    logic signed [9:0] weight_sum;
    logic [WORD_W-1:0] upper_product;
    logic signed [PRODUCT_W-1:0] product_common;
    logic signed [PRODUCT_W-1:0] product_re;
    logic signed [PRODUCT_W-1:0] product_im;
    logic signed [PRODUCT_W:0] rounded_re;
    logic signed [PRODUCT_W:0] rounded_im;
    logic [WORD_W-1:0] upper_result;
    logic [WORD_W-1:0] lower_result;

    // swap the low time bit with the low lane bit
    always_ff @(posedge data_clk) begin
      swap_high <= shuffled[2*branch+1];
      swap_low <= time_read[0] ? swap_high : shuffled[2*branch];
    end

    assign upper_in = swap_low;
    assign lower_in = time_read[0] ? shuffled[2*branch] : swap_high;
    assign a_re = upper_in[WORD_W-1:FFT_W];
    assign a_im = upper_in[FFT_W-1:0];
    assign b_re = lower_in[WORD_W-1:FFT_W];
    assign b_im = lower_in[FFT_W-1:0];
    assign sum_re = DIFF_W'(a_re) + DIFF_W'(b_re) + DIFF_W'(1);
    assign sum_im = DIFF_W'(a_im) + DIFF_W'(b_im) + DIFF_W'(1);
    assign weight = twiddle(twiddle_index(pe_stage, {pe_time, LANE_BITS'(2 * branch)}));

    always_ff @(posedge data_clk) begin
      upper_re <= sum_re[DIFF_W-1:1];
      upper_im <= sum_im[DIFF_W-1:1];
      diff_re <= DIFF_W'(a_re) - DIFF_W'(b_re);
      diff_im <= DIFF_W'(a_im) - DIFF_W'(b_im);
      diff_sum <= (DIFF_W + 1)'(a_re) + (DIFF_W + 1)'(a_im) - (DIFF_W + 1)'(b_re) - (DIFF_W + 1)'(b_im);
      weight_re <= weight[28:20];
      weight_difference <= weight[19:10];
      weight_sum <= weight[9:0];
    end

    // complex product by the twiddle
    always_ff @(posedge data_clk) begin
      upper_product <= {upper_re, upper_im};
      product_common <= diff_sum * weight_re;
      product_re <= diff_re * weight_difference;
      product_im <= diff_im * weight_sum;
    end

    // dr*wr - di*wi and dr*wi + di*wr, rounded
    assign rounded_re = (PRODUCT_W + 1)'(product_common) - (PRODUCT_W + 1)'(product_im) + (PRODUCT_W + 1)'(256);
    assign rounded_im = (PRODUCT_W + 1)'(product_common) + (PRODUCT_W + 1)'(product_re) + (PRODUCT_W + 1)'(256);

    always_ff @(posedge data_clk) begin
      upper_result <= upper_product;
      lower_result <= {rounded_re[FFT_W+8:9], rounded_im[FFT_W+8:9]};
    end

    assign result[2*branch] = upper_result;
    assign result[2*branch+1] = lower_result;
    assign out_re[2*branch] = upper_result[WORD_W-1:FFT_W];
    assign out_im[2*branch] = upper_result[FFT_W-1:0];
    assign out_re[2*branch+1] = lower_result[WORD_W-1:FFT_W];
    assign out_im[2*branch+1] = lower_result[FFT_W-1:0];
  end

  // last stage goes out instead of back
  assign out_valid = valid_result && stage_result == 3'd5;
  assign out_time = time_result;
  assign out_first = time_result == SERIAL_BITS'(0);
  assign out_last = time_result == SERIAL_BITS'(DEPTH - 1);
  assign idle = stream_active == 2'b00 && loaded_count == 2'd0 && free_slots == 2'd3 && !valid_read && !valid_read_delayed
                && !valid_butterfly && !valid_product && !valid_result;

endmodule
