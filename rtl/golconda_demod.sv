// Demodulator
module golconda_demod
  import golconda_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               abort,
  input  logic               start,
  input  logic               channel,
  input  logic [1:0]         slot,
  input  logic [10:0]        par_offset,
  input  logic [1:0]         par_frac,
  input  logic signed [15:0] par_freq,
  input  logic [15:0]        par_phase,
  output logic               dem_req,
  output logic               dem_channel,
  output logic [9:0]         dem_word,
  input  logic               dem_ready,
  input  logic               dem_rvalid,
  input  logic [63:0]        dem_rdata,
  output logic               lvl_valid,
  output logic               lvl_value,
  output logic               lvl_last
);

  localparam int BURST_SAMPLES = 4 * BURST_LEVELS;
  localparam int BURST_WORDS = BURST_LEVELS + 1;
  localparam int FLUSH_STEPS = 62;
  localparam logic [15:0] ROTATION_OFFSET = 16'd12060;
  localparam logic [15:0] TRACKING_STEP = 16'd256;

  // look up 127 cos(2 pi r / 256)
  function automatic logic [7:0] quarter_cosine(input logic [6:0] r);
    case (r)
      7'd0, 7'd1, 7'd2, 7'd3: return 8'd127;
      7'd4, 7'd5, 7'd6: return 8'd126;
      7'd7, 7'd8: return 8'd125;
      7'd9: return 8'd124;
      7'd10: return 8'd123;
      7'd11, 7'd12: return 8'd122;
      7'd13: return 8'd121;
      7'd14: return 8'd120;
      7'd15: return 8'd118;
      7'd16: return 8'd117;
      7'd17: return 8'd116;
      7'd18: return 8'd115;
      7'd19: return 8'd113;
      7'd20: return 8'd112;
      7'd21: return 8'd111;
      7'd22: return 8'd109;
      7'd23: return 8'd107;
      7'd24: return 8'd106;
      7'd25: return 8'd104;
      7'd26: return 8'd102;
      7'd27: return 8'd100;
      7'd28: return 8'd98;
      7'd29: return 8'd96;
      7'd30: return 8'd94;
      7'd31: return 8'd92;
      7'd32: return 8'd90;
      7'd33: return 8'd88;
      7'd34: return 8'd85;
      7'd35: return 8'd83;
      7'd36: return 8'd81;
      7'd37: return 8'd78;
      7'd38: return 8'd76;
      7'd39: return 8'd73;
      7'd40: return 8'd71;
      7'd41: return 8'd68;
      7'd42: return 8'd65;
      7'd43: return 8'd63;
      7'd44: return 8'd60;
      7'd45: return 8'd57;
      7'd46: return 8'd54;
      7'd47: return 8'd51;
      7'd48: return 8'd49;
      7'd49: return 8'd46;
      7'd50: return 8'd43;
      7'd51: return 8'd40;
      7'd52: return 8'd37;
      7'd53: return 8'd34;
      7'd54: return 8'd31;
      7'd55: return 8'd28;
      7'd56: return 8'd25;
      7'd57: return 8'd22;
      7'd58: return 8'd19;
      7'd59: return 8'd16;
      7'd60: return 8'd12;
      7'd61: return 8'd9;
      7'd62: return 8'd6;
      7'd63: return 8'd3;
      default: return 8'd0;
    endcase
  endfunction

  // look up 31 |cos| and 31 sin of the pattern phases
  // The cosine is negative for patterns 2 and 3, which subtract its product instead.
  function automatic logic [4:0] pattern_cosine(input logic [1:0] pattern, input logic [1:0] m);
    case ({pattern, m})
      4'b00_00: return 5'd16;
      4'b00_01: return 5'd23;
      4'b00_10: return 5'd29;
      4'b00_11: return 5'd31;
      4'b01_00: return 5'd16;
      4'b01_01: return 5'd22;
      4'b01_10: return 5'd27;
      4'b01_11: return 5'd28;
      4'b10_00: return 5'd12;
      4'b10_01: return 5'd21;
      4'b10_10: return 5'd27;
      4'b10_11: return 5'd28;
      4'b11_00: return 5'd12;
      4'b11_01: return 5'd22;
      4'b11_10: return 5'd29;
      default: return 5'd31;
    endcase
  endfunction

  function automatic logic [4:0] pattern_sine(input logic [1:0] pattern, input logic [1:0] m);
    case ({pattern, m})
      4'b00_00: return 5'd27;
      4'b00_01: return 5'd21;
      4'b00_10: return 5'd12;
      4'b00_11: return 5'd0;
      4'b01_00: return 5'd27;
      4'b01_01: return 5'd22;
      4'b01_10: return 5'd16;
      4'b01_11: return 5'd12;
      4'b10_00: return 5'd29;
      4'b10_01: return 5'd23;
      4'b10_10: return 5'd16;
      4'b10_11: return 5'd12;
      4'b11_00: return 5'd29;
      4'b11_01: return 5'd22;
      4'b11_10: return 5'd12;
      default: return 5'd0;
    endcase
  endfunction

  // shift by 7 and limit to 63
  function automatic logic [6:0] branch_value(input logic signed [15:0] sum);
    logic signed [8:0] shifted;
    shifted = sum[15:7];
    if (shifted > 9'sd63) begin
      return 7'sd63;
    end else if (shifted < -9'sd63) begin
      return -7'sd63;
    end else begin
      return shifted[6:0];
    end
  endfunction

  // run one burst
  logic busy;
  logic [8:0] steps_done;
  logic flushing;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (lvl_last) begin
      busy <= 1'b0;
    end
  end

  logic datapath_clk;

  golconda_clock_gate u_datapath_gate (
    .clk        (clk),
    .enable     (busy || start),
    .test_enable(test_enable),
    .gated_clk  (datapath_clk)
  );

  // request the burst's words
  logic [11:0] first_index;
  logic [9:0] read_word;
  logic [8:0] words_left;
  logic [1:0] outstanding;
  logic [1:0] discard;
  logic [1:0] buffered;
  logic accept;
  logic capture;
  logic pop;
  logic [1:0] outstanding_next;

  assign first_index = {slot, 10'd0} + {1'b0, par_offset};
  assign dem_channel = channel;
  assign dem_word = read_word;
  // Count a word that leaves the buffer in this cycle as free, to keep one read every four cycles.
  assign dem_req = busy && words_left != '0 && discard == '0 && (3'(outstanding) + 3'(buffered) - 3'(pop) < 3'd2);
  assign accept = dem_req && dem_ready;
  assign capture = dem_rvalid && discard == '0;
  assign outstanding_next = outstanding + 2'(accept) - 2'(dem_rvalid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      discard <= '0;
      words_left <= '0;
      read_word <= '0;
      buffered <= '0;
    end else begin
      outstanding <= outstanding_next;

      // drop the data of reads still in flight from an earlier burst
      if (start) begin
        discard <= outstanding_next;
      end else if (dem_rvalid && discard != '0) begin
        discard <= discard - 2'd1;
      end

      if (abort) begin
        words_left <= '0;
      end else if (start) begin
        words_left <= 9'(BURST_WORDS);
      end else if (accept) begin
        words_left <= words_left - 9'd1;
      end

      if (start) begin
        read_word <= first_index[11:2];
      end else if (accept) begin
        read_word <= read_word + 10'd1;
      end

      if (start || abort) begin
        buffered <= '0;
      end else begin
        buffered <= buffered + 2'(capture && busy) - 2'(pop);
      end
    end
  end

  // buffer two words
  logic [63:0] word_buffer [2];
  logic write_pointer;
  logic read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (capture && busy) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (capture && busy) begin
      word_buffer[write_pointer] <= dem_rdata;
    end
  end

  // take samples, waiting for the tracker
  logic [1:0] lane;
  logic primed;
  logic [10:0] sample_count;
  logic [15:0] head_sample;
  logic [7:0] bit_index;
  logic [1:0] sample_m;
  logic need_error;
  logic [1:0] error_queue [3];
  logic [1:0] error_count;
  logic error_valid;
  logic [1:0] error_sign;
  logic take;
  logic produce;
  logic push;

  assign head_sample = word_buffer[read_pointer][16*lane +: 16];
  assign bit_index = sample_count[9:2];
  assign sample_m = sample_count[1:0];
  assign need_error = primed && sample_m == 2'd3 && bit_index >= 8'd3 && bit_index <= 8'd254;
  assign take = busy && buffered != '0 && sample_count != 11'(BURST_SAMPLES) && !(need_error && error_count == '0);
  assign produce = take && primed;
  assign pop = take && lane == 2'd3;
  assign push = error_valid && busy && (error_count != 2'd3 || (produce && need_error));

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      primed <= 1'b0;
      sample_count <= '0;
      lane <= '0;
      error_count <= '0;
    end else if (start) begin
      primed <= 1'b0;
      sample_count <= '0;
      lane <= first_index[1:0];
      error_count <= '0;
    end else begin
      if (take) begin
        primed <= 1'b1;
        lane <= lane + 2'd1;
      end
      if (produce) begin
        sample_count <= sample_count + 11'd1;
      end
      error_count <= error_count + 2'(push) - 2'(produce && need_error);
    end
  end

  always_ff @(posedge clk) begin
    if (produce && need_error) begin
      error_queue[0] <= error_queue[1];
      error_queue[1] <= error_queue[2];
    end
    if (push) begin
      error_queue[2'(error_count - 2'(produce && need_error))] <= error_sign;
    end
  end

  // interpolate and find the rotation angle
  logic signed [7:0] previous_i;
  logic signed [7:0] previous_q;
  logic signed [7:0] sample_i;
  logic signed [7:0] sample_q;
  logic signed [11:0] interpolated_i;
  logic signed [11:0] interpolated_q;
  logic [15:0] rotation;
  logic [15:0] correction;
  logic [15:0] angle;
  logic signed [9:0] u;
  logic signed [9:0] v;
  logic [7:0] table_index;
  logic s1_valid;
  logic [1:0] s1_m;

  assign sample_i = head_sample[7:0];
  assign sample_q = head_sample[15:8];
  assign interpolated_i = 12'(previous_i) * 12'sd4 + $signed({1'b0, par_frac}) * (12'(sample_i) - 12'(previous_i));
  assign interpolated_q = 12'(previous_q) * 12'sd4 + $signed({1'b0, par_frac}) * (12'(sample_q) - 12'(previous_q));
  assign angle = rotation - correction + 16'd128;

  // Load the start phase a cycle after start, long before the first sample, to keep start off this adder.
  logic loading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
    end else begin
      loading <= start;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (loading) begin
      rotation <= ROTATION_OFFSET - par_phase;
      correction <= '0;
    end else begin
      if (take) begin
        previous_i <= sample_i;
        previous_q <= sample_q;
      end
      if (produce) begin
        u <= interpolated_i[9:0];
        v <= interpolated_q[9:0];
        table_index <= angle[15:8];
        rotation <= rotation - par_freq;
      end
      if (produce && need_error) begin
        case (error_queue[0])
          2'b01: correction <= correction + TRACKING_STEP;
          2'b11: correction <= correction - TRACKING_STEP;
          default: correction <= correction;
        endcase
      end
    end
  end

  // look up cosine and sine
  logic [6:0] table_offset;
  logic signed [7:0] quarter_c;
  logic signed [7:0] quarter_s;
  logic signed [7:0] cosine;
  logic signed [7:0] sine;
  logic signed [9:0] u2;
  logic signed [9:0] v2;
  logic s2_valid;
  logic [1:0] s2_m;

  assign table_offset = {1'b0, table_index[5:0]};
  assign quarter_c = quarter_cosine(table_offset);
  assign quarter_s = quarter_cosine(7'd64 - table_offset);

  always_ff @(posedge datapath_clk) begin
    u2 <= u;
    v2 <= v;
    case (table_index[7:6])
      2'd0: begin
        cosine <= quarter_c;
        sine <= quarter_s;
      end
      2'd1: begin
        cosine <= -quarter_s;
        sine <= quarter_c;
      end
      2'd2: begin
        cosine <= -quarter_c;
        sine <= -quarter_s;
      end
      default: begin
        cosine <= quarter_s;
        sine <= -quarter_c;
      end
    endcase
  end

  // derotate, products then sums
  // Every product fits 17 bits because the table never exceeds 127 in magnitude.
  logic signed [16:0] product_uc;
  logic signed [16:0] product_vs;
  logic signed [16:0] product_us;
  logic signed [16:0] product_vc;
  logic signed [17:0] rotated_i;
  logic signed [17:0] rotated_q;
  logic signed [8:0] a;
  logic signed [8:0] b;
  logic s3_valid;
  logic [1:0] s3_m;
  logic s4_valid;
  logic [1:0] s4_m;

  assign rotated_i = (18'(product_uc) - 18'(product_vs) + 18'sd256) >>> 9;
  assign rotated_q = (18'(product_us) + 18'(product_vc) + 18'sd256) >>> 9;

  always_ff @(posedge datapath_clk) begin
    product_uc <= 17'(u2 * cosine);
    product_vs <= 17'(v2 * sine);
    product_us <= 17'(u2 * sine);
    product_vc <= 17'(v2 * cosine);
    a <= rotated_i[8:0];
    b <= rotated_q[8:0];
  end

  // correlate with the pattern phases
  // The products are summed by kind, and the cosine sums start at 64 to round the shift by 7 that
  // follows. Products fit 14 bits and the sums and their combinations 16 bits, because |(a, b)| is
  // at most 182 and no pattern entry exceeds 31.4 in magnitude.
  logic [4:0] constant_cosine [4];
  logic [4:0] constant_sine [4];
  logic signed [13:0] product_ac [4];
  logic signed [13:0] product_bs [4];
  logic signed [13:0] product_bc [4];
  logic signed [13:0] product_as [4];
  logic signed [15:0] sum_ac [4];
  logic signed [15:0] sum_bs [4];
  logic signed [15:0] sum_bc [4];
  logic signed [15:0] sum_as [4];
  logic bit_ready;

  always_comb begin
    for (int pattern = 0; pattern < 4; pattern++) begin
      constant_cosine[pattern] = pattern_cosine(2'(pattern), s4_m);
      constant_sine[pattern] = pattern_sine(2'(pattern), s4_m);
      product_ac[pattern] = 14'(a * $signed({1'b0, constant_cosine[pattern]}));
      product_bs[pattern] = 14'(b * $signed({1'b0, constant_sine[pattern]}));
      product_bc[pattern] = 14'(b * $signed({1'b0, constant_cosine[pattern]}));
      product_as[pattern] = 14'(a * $signed({1'b0, constant_sine[pattern]}));
    end
  end

  // Patterns 2 and 3 subtract their cosine products.
  always_ff @(posedge datapath_clk) begin
    for (int pattern = 0; pattern < 4; pattern++) begin
      if (s4_valid && s4_m == 2'd0) begin
        sum_ac[pattern] <= pattern < 2 ? 16'sd64 + 16'(product_ac[pattern]) : 16'sd64 - 16'(product_ac[pattern]);
        sum_bs[pattern] <= 16'(product_bs[pattern]);
        sum_bc[pattern] <= pattern < 2 ? 16'sd64 + 16'(product_bc[pattern]) : 16'sd64 - 16'(product_bc[pattern]);
        sum_as[pattern] <= 16'(product_as[pattern]);
      end else if (s4_valid) begin
        sum_ac[pattern] <= pattern < 2 ? sum_ac[pattern] + 16'(product_ac[pattern]) : sum_ac[pattern] - 16'(product_ac[pattern]);
        sum_bs[pattern] <= sum_bs[pattern] + 16'(product_bs[pattern]);
        sum_bc[pattern] <= pattern < 2 ? sum_bc[pattern] + 16'(product_bc[pattern]) : sum_bc[pattern] - 16'(product_bc[pattern]);
        sum_as[pattern] <= sum_as[pattern] + 16'(product_as[pattern]);
      end
    end
  end

  // form the branch values of the eight patterns
  logic [7:0][6:0] branch_real;
  logic [7:0][6:0] branch_imaginary;
  logic step_valid;
  logic [1:0] step_spacing;
  logic flush_step;
  logic [5:0] flush_left;

  assign flush_step = flushing && flush_left != '0 && step_spacing == 2'd3;

  always_ff @(posedge datapath_clk) begin
    if (bit_ready) begin
      for (int pattern = 0; pattern < 4; pattern++) begin
        branch_real[4+pattern] <= branch_value(sum_ac[pattern] + sum_bs[pattern]);
        branch_imaginary[4+pattern] <= branch_value(sum_bc[pattern] - sum_as[pattern]);
        branch_real[3-pattern] <= branch_value(sum_ac[pattern] - sum_bs[pattern]);
        branch_imaginary[3-pattern] <= branch_value(sum_bc[pattern] + sum_as[pattern]);
      end
    end else if (flush_step) begin
      branch_real <= '0;
      branch_imaginary <= '0;
    end
  end

  // track the pipeline and space the steps
  always_ff @(posedge clk) begin
    if (!rst_n || abort || start) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      bit_ready <= 1'b0;
      step_valid <= 1'b0;
      step_spacing <= '0;
      steps_done <= '0;
      flushing <= 1'b0;
      flush_left <= 6'(FLUSH_STEPS);
    end else begin
      s1_valid <= produce;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      bit_ready <= s4_valid && s4_m == 2'd3;
      step_valid <= bit_ready || flush_step;
      if (bit_ready || flush_step) begin
        step_spacing <= '0;
      end else if (step_spacing != 2'd3) begin
        step_spacing <= step_spacing + 2'd1;
      end
      if (bit_ready) begin
        steps_done <= steps_done + 9'd1;
      end
      if (bit_ready && steps_done == 9'(BURST_LEVELS - 1)) begin
        flushing <= 1'b1;
      end
      if (flush_step) begin
        flush_left <= flush_left - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (produce) begin
      s1_m <= sample_m;
    end
    s2_m <= s1_m;
    s3_m <= s2_m;
    s4_m <= s3_m;
  end

  // detector
  golconda_viterbi u_viterbi (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .abort           (abort),
    .start           (start),
    .step_valid      (step_valid),
    .branch_real     (branch_real),
    .branch_imaginary(branch_imaginary),
    .error_valid     (error_valid),
    .error_sign      (error_sign),
    .lvl_valid       (lvl_valid),
    .lvl_value       (lvl_value),
    .lvl_last        (lvl_last)
  );

endmodule
