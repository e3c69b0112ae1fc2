// Regenerator
module golconda_regen (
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
  input  logic [255:0]       frame_levels,
  input  logic [8:0]         frame_length,
  output logic               rgn_req,
  output logic               rgn_channel,
  output logic               rgn_write,
  output logic [9:0]         rgn_word,
  output logic [63:0]        rgn_wdata,
  input  logic               rgn_ready,
  input  logic               rgn_rvalid,
  input  logic [63:0]        rgn_rdata,
  output logic               done
);

  localparam int QUEUE_DEPTH = 4;
  localparam int OPEN_WORDS = 2;
  localparam logic [15:0] TABLE_ROUND = 16'd64;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    PRIME,
    CORRELATE,
    VECTOR,
    DIVIDE,
    SUBTRACT
  } state_t;

  typedef enum logic [1:0] {
    ESTIMATE,
    SEARCH,
    FINAL,
    CANCEL
  } pass_t;

  state_t state;
  pass_t  pass_kind;
  logic   subtract_pass;
  logic   frequency_mode;

  assign frequency_mode = (pass_kind == ESTIMATE);

  // gate the datapath while idle
  logic datapath_clk;
  logic busy;
  assign busy = (state != IDLE) | start;

  golconda_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (busy),
    .test_enable(test_enable),
    .gated_clk  (datapath_clk)
  );

  // burst parameters, the position counting quarter samples round the ring
  logic [13:0]        base_position;
  logic [13:0]        pass_position;
  logic [2:0]         pass_delta;
  logic [2:0]         search_delta;
  logic [2:0]         best_delta;
  logic [2:0]         search_index;
  logic [9:0]         first_word;
  logic [1:0]         first_lane;
  logic [8:0]         burst_length;
  logic [8:0]         word_total;
  logic [10:0]        sample_total;
  logic [1:0]         frac;
  logic signed [15:0] freq;
  logic [15:0]        phase_start;
  logic signed [11:0] gain_i;
  logic signed [11:0] gain_q;

  // try the fit's position first, then one and two quarter samples either side
  always_comb begin
    case (search_index)
      3'd1: search_delta = 3'b111;
      3'd2: search_delta = 3'b001;
      3'd3: search_delta = 3'b110;
      3'd4: search_delta = 3'b010;
      default: search_delta = 3'b000;
    endcase
  end

  assign pass_delta = (pass_kind == SEARCH) ? search_delta : best_delta;
  assign pass_position = base_position + {{11{pass_delta[2]}}, pass_delta};

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      base_position <= {slot + {1'b0, par_offset[10]}, par_offset[9:0], par_frac};
      burst_length <= frame_length;
      sample_total <= {frame_length, 2'b00};
      freq <= par_freq;
      phase_start <= par_phase + TABLE_ROUND;
      rgn_channel <= channel;
    end
    if (state == SETUP) begin
      first_word <= pass_position[13:4];
      first_lane <= pass_position[3:2];
      frac <= pass_position[1:0];
      word_total <= burst_length + {8'd0, pass_position[3:2] != 2'd0};
    end

    // The frequency quotient waits in gain_i for a cycle, to keep the rounding and the sum apart.
    if (state == SETUP && pass_kind == SEARCH && search_index == 3'd0) begin
      freq <= freq + {{4{gain_i[11]}}, gain_i};
    end
  end

  // state sequence
  logic [1:0] prime_count;
  logic       priming;
  logic       front_finished;
  logic       pipeline_empty;
  logic       divide_finished;
  logic       vector_entry;
  logic       vector_finished;
  logic [8:0] written_count;
  logic       write_accepted;
  logic       read_accepted;

  assign write_accepted = rgn_req & rgn_write & rgn_ready;
  assign read_accepted = rgn_req & ~rgn_write & rgn_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pass_kind <= ESTIMATE;
      subtract_pass <= 1'b0;
      search_index <= '0;
      prime_count <= '0;
      priming <= 1'b0;
      vector_entry <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      priming <= 1'b0;
      vector_entry <= 1'b0;
      if (abort) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              state <= SETUP;
              pass_kind <= ESTIMATE;
              subtract_pass <= 1'b0;
              search_index <= '0;
            end
          end
          SETUP: begin
            state <= PRIME;
            prime_count <= '0;
            priming <= 1'b1;
          end
          PRIME: begin
            prime_count <= prime_count + 2'd1;
            priming <= (prime_count != 2'd2);
            if (prime_count == 2'd2) begin
              state <= subtract_pass ? SUBTRACT : CORRELATE;
            end
          end
          CORRELATE: begin
            if (front_finished && pipeline_empty) begin
              if (pass_kind == FINAL) begin
                state <= DIVIDE;
              end else begin
                state <= VECTOR;
                vector_entry <= 1'b1;
              end
            end
          end
          VECTOR: begin
            if (vector_finished) begin
              if (pass_kind == ESTIMATE) begin
                state <= DIVIDE;
              end else begin
                state <= SETUP;
                if (search_index == 3'd4) begin
                  pass_kind <= FINAL;
                end else begin
                  search_index <= search_index + 3'd1;
                end
              end
            end
          end
          DIVIDE: begin
            if (divide_finished) begin
              state <= SETUP;
              pass_kind <= frequency_mode ? SEARCH : CANCEL;
              subtract_pass <= ~frequency_mode;
            end
          end
          SUBTRACT: begin
            if (write_accepted && written_count == word_total - 9'd1) begin
              state <= IDLE;
              done <= 1'b1;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // levels n-2 to n+1 of the front's bit, and level n+2 fetched ahead
  logic [3:0] window;
  logic [8:0] level_pointer;
  logic [7:0] level_address;
  logic       upcoming;
  logic       bit_advance;

  assign level_address = 8'((level_pointer >= burst_length) ? burst_length - 9'd1 : level_pointer);

  always_ff @(posedge datapath_clk) begin
    upcoming <= frame_levels[level_address];
    if (state == SETUP) begin
      window <= 4'b1111;
      level_pointer <= '0;
    end else if (priming) begin
      if (prime_count != 2'd2) begin
        level_pointer <= level_pointer + 9'd1;
      end
      if (prime_count != 2'd0) begin
        window <= {window[2:0], upcoming};
      end
    end else if (bit_advance) begin
      window <= {window[2:0], upcoming};
      level_pointer <= level_pointer + 9'd1;
    end
  end

  // word queue, read data in the correlation pass and corrections in the subtraction pass
  logic [71:0] queue [QUEUE_DEPTH];
  logic [1:0]  queue_write_pointer;
  logic [1:0]  queue_read_pointer;
  logic [2:0]  queue_entries;
  logic [2:0]  reserved;
  logic        queue_push;
  logic        queue_pop;
  logic [71:0] queue_push_data;
  logic [71:0] queue_head;

  assign queue_head = queue[queue_read_pointer];

  // front, one ring lane per cycle
  logic [8:0]  front_word;
  logic [1:0]  front_lane;
  logic [10:0] front_sample;
  logic        front_running;
  logic        front_go;
  logic        front_in_burst;
  logic signed [13:0] front_step;
  logic [15:0] front_sample_data;

  logic [3:0]  quarter_timer;
  logic        front_pause;

  assign front_finished = (front_word == word_total);
  assign front_running = ((state == CORRELATE) | (state == SUBTRACT)) & ~front_finished & ~front_pause;
  assign front_go = front_running & (subtract_pass ? ((front_lane != 2'd0) | (reserved != 3'(QUEUE_DEPTH))) : (queue_entries != 3'd0));
  assign front_in_burst = ~((front_word == 9'd0) & (front_lane < first_lane)) & (front_sample != sample_total);
  assign bit_advance = front_go & front_in_burst & (front_sample[1:0] == 2'd3);
  assign front_sample_data = queue_head[16 * front_lane +: 16];

  golconda_regen_steps u_steps (
    .frac  (frac),
    .sample(front_sample[1:0]),
    .levels(window),
    .step  (front_step)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_word <= '0;
      front_lane <= '0;
      front_sample <= '0;
    end else if (priming) begin
      front_word <= '0;
      front_lane <= '0;
      front_sample <= '0;
    end else if (front_go) begin
      front_lane <= front_lane + 2'd1;
      if (front_lane == 2'd3) begin
        front_word <= front_word + 9'd1;
      end
      if (front_in_burst) begin
        front_sample <= front_sample + 11'd1;
      end
    end
  end

  // quarters of the estimate pass
  // Hold the front from a quarter's last sample until the CORDIC has taken the quarter's sum and
  // finished. The pipeline drains meanwhile, the split sum adds its last carry, and the sum is
  // handed over and cleared on the eighth edge.
  logic [8:0] quarter_count;
  logic       quarter_last;
  logic       quarter_capture;
  logic       cordic_busy;

  assign quarter_last = (quarter_count == burst_length - 9'd1);
  assign front_pause = (quarter_timer != 4'd0) | cordic_busy;
  assign quarter_capture = (quarter_timer == 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      quarter_count <= '0;
      quarter_timer <= '0;
    end else begin
      if (priming) begin
        quarter_count <= '0;
      end else if (front_go && front_in_burst) begin
        quarter_count <= quarter_last ? 9'd0 : quarter_count + 9'd1;
      end
      if (front_go && front_in_burst && quarter_last && frequency_mode) begin
        quarter_timer <= 4'd8;
      end else if (quarter_timer != 4'd0) begin
        quarter_timer <= quarter_timer - 4'd1;
      end
    end
  end

  // pipeline valid and lane
  logic [6:1] stage_valid;
  logic [1:0] stage1_lane;
  logic [1:0] stage2_lane;
  logic [1:0] stage3_lane;
  logic [1:0] stage4_lane;
  logic [1:0] stage5_lane;
  logic [1:0] stage6_lane;
  logic       stage1_in_burst;
  logic       stage2_in_burst;
  logic       stage3_in_burst;

  assign pipeline_empty = ~|stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], front_go};
    end
  end

  // stage 1, phase step
  logic signed [13:0] stage1_step;
  logic [15:0]        stage1_sample;
  logic [15:0]        stage2_sample;
  logic [15:0]        stage3_sample;

  always_ff @(posedge datapath_clk) begin
    stage1_lane <= front_lane;
    stage1_in_burst <= front_in_burst;
    stage1_step <= front_step;
    stage1_sample <= front_sample_data;
  end

  // stage 2, step plus carrier
  logic [15:0] increment;

  always_ff @(posedge datapath_clk) begin
    increment <= freq + {{2{stage1_step[13]}}, stage1_step};
    stage2_lane <= stage1_lane;
    stage2_in_burst <= stage1_in_burst;
    stage2_sample <= stage1_sample;
  end

  // stage 3, phase accumulator, rounded to the table by its offset
  logic [15:0] accumulator;

  always_ff @(posedge datapath_clk) begin
    if (priming) begin
      accumulator <= phase_start - freq;
    end else if (stage_valid[2] && stage2_in_burst) begin
      accumulator <= accumulator + increment;
    end
    stage3_lane <= stage2_lane;
    stage3_in_burst <= stage2_in_burst;
    stage3_sample <= stage2_sample;
  end

  // stage 4, cosine, sine and multiplier operands
  logic [1:0] quadrant;
  logic [6:0] table_offset;
  logic [6:0] sine_low;
  logic [6:0] sine_high;
  logic signed [7:0] low;
  logic signed [7:0] high;
  logic signed [7:0] reference_i;
  logic signed [7:0] reference_q;
  logic signed [11:0] operand_i;
  logic signed [11:0] operand_q;

  assign quadrant = accumulator[15:14];
  assign table_offset = accumulator[13:7];

  golconda_regen_sine u_sine_low (
    .index({1'b0, table_offset}),
    .value(sine_low)
  );

  golconda_regen_sine u_sine_high (
    .index(8'd128 - {1'b0, table_offset}),
    .value(sine_high)
  );

  assign low = {1'b0, sine_low};
  assign high = {1'b0, sine_high};

  // take the conjugate in the correlation pass, so that both passes form a plain complex product
  logic signed [7:0] sine;
  logic signed [7:0] cosine;

  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine = high;
        sine = low;
      end
      2'd1: begin
        cosine = -low;
        sine = high;
      end
      2'd2: begin
        cosine = -high;
        sine = -low;
      end
      default: begin
        cosine = low;
        sine = -high;
      end
    endcase
  end

  always_ff @(posedge datapath_clk) begin
    if (!stage3_in_burst) begin
      reference_i <= '0;
      reference_q <= '0;
    end else begin
      reference_i <= cosine;
      reference_q <= subtract_pass ? sine : -sine;
    end
    operand_i <= subtract_pass ? gain_i : {{4{stage3_sample[7]}}, stage3_sample[7:0]};
    operand_q <= subtract_pass ? gain_q : {{4{stage3_sample[15]}}, stage3_sample[15:8]};
    stage4_lane <= stage3_lane;
  end

  // stage 5, products with the sample or the gain
  // Split each product by reference nibble to keep it short enough for one cycle.
  logic signed [4:0]  reference_i_low;
  logic signed [4:0]  reference_q_low;
  logic signed [3:0]  reference_i_high;
  logic signed [3:0]  reference_q_high;
  logic signed [15:0] product_ii_low;
  logic signed [15:0] product_ii_high;
  logic signed [15:0] product_qq_low;
  logic signed [15:0] product_qq_high;
  logic signed [15:0] product_qi_low;
  logic signed [15:0] product_qi_high;
  logic signed [15:0] product_iq_low;
  logic signed [15:0] product_iq_high;

  assign reference_i_low = {1'b0, reference_i[3:0]};
  assign reference_q_low = {1'b0, reference_q[3:0]};
  assign reference_i_high = reference_i[7:4];
  assign reference_q_high = reference_q[7:4];

  always_ff @(posedge datapath_clk) begin
    product_ii_low <= operand_i * reference_i_low;
    product_ii_high <= operand_i * reference_i_high;
    product_qq_low <= operand_q * reference_q_low;
    product_qq_high <= operand_q * reference_q_high;
    product_qi_low <= operand_q * reference_i_low;
    product_qi_high <= operand_q * reference_i_high;
    product_iq_low <= operand_i * reference_q_low;
    product_iq_high <= operand_i * reference_q_high;
    stage5_lane <= stage4_lane;
  end

  // stage 6, complex product
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;

  always_ff @(posedge datapath_clk) begin
    sum_i <= (21'(product_ii_high) <<< 4) + 21'(product_ii_low) - (21'(product_qq_high) <<< 4) - 21'(product_qq_low);
    sum_q <= (21'(product_iq_high) <<< 4) + 21'(product_iq_low) + (21'(product_qi_high) <<< 4) + 21'(product_qi_low);
    stage6_lane <= stage5_lane;
  end

  // correlation sums
  // Add the low half's carry to the high half a cycle later. The pass runs one cycle past its
  // last sample, which adds the final carries.
  logic signed [25:0] correlation_i;
  logic signed [25:0] correlation_q;
  logic        carry_i;
  logic        carry_q;
  logic [20:0] addend_i;
  logic [20:0] addend_q;
  logic [13:0] low_sum_i;
  logic [13:0] low_sum_q;

  assign addend_i = stage_valid[6] ? sum_i : 21'd0;
  assign addend_q = stage_valid[6] ? sum_q : 21'd0;
  assign low_sum_i = {1'b0, correlation_i[12:0]} + {1'b0, addend_i[12:0]};
  assign low_sum_q = {1'b0, correlation_q[12:0]} + {1'b0, addend_q[12:0]};

  always_ff @(posedge datapath_clk) begin
    if ((priming && !subtract_pass) || quarter_capture) begin
      correlation_i <= '0;
      correlation_q <= '0;
      carry_i <= 1'b0;
      carry_q <= 1'b0;
    end else if (state == CORRELATE) begin
      correlation_i[12:0] <= low_sum_i[12:0];
      correlation_q[12:0] <= low_sum_q[12:0];
      carry_i <= low_sum_i[13];
      carry_q <= low_sum_q[13];
      correlation_i[25:13] <= correlation_i[25:13] + {{5{addend_i[20]}}, addend_i[20:13]} + {12'd0, carry_i};
      correlation_q[25:13] <= correlation_q[25:13] + {{5{addend_q[20]}}, addend_q[20:13]} + {12'd0, carry_q};
    end
  end

  // quarter angles and search magnitudes
  logic               cordic_load;
  logic               cordic_finished;
  logic signed [19:0] cordic_magnitude;
  logic [15:0]        cordic_angle;

  assign cordic_load = quarter_capture | (vector_entry & (pass_kind == SEARCH));

  golconda_regen_cordic u_cordic (
    .clk         (clk),
    .datapath_clk(datapath_clk),
    .rst_n       (rst_n),
    .clear       (abort),
    .load        (cordic_load),
    .load_i      (correlation_i[25:8]),
    .load_q      (correlation_q[25:8]),
    .busy        (cordic_busy),
    .finished    (cordic_finished),
    .magnitude   (cordic_magnitude),
    .angle       (cordic_angle)
  );

  // slope sum 3 d1 + 4 d2 + 3 d3 of the quarter angle steps, one addition a cycle
  logic [1:0]         quarter_index;
  logic [15:0]        previous_angle;
  logic signed [15:0] angle_step;
  logic signed [19:0] slope_sum;
  logic [2:0]         slope_count;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      slope_count <= '0;
    end else if (cordic_finished && frequency_mode) begin
      slope_count <= (quarter_index == 2'd0) ? 3'd0 : ((quarter_index == 2'd2) ? 3'd4 : 3'd3);
    end else if (slope_count != 3'd0) begin
      slope_count <= slope_count - 3'd1;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (state == SETUP && frequency_mode) begin
      quarter_index <= '0;
      slope_sum <= '0;
    end
    if (cordic_finished && frequency_mode) begin
      quarter_index <= quarter_index + 2'd1;
      previous_angle <= cordic_angle;
      angle_step <= signed'(cordic_angle - previous_angle);
    end
    if (slope_count != 3'd0) begin
      slope_sum <= slope_sum + {{4{angle_step[15]}}, angle_step};
    end
  end

  // keep the largest magnitude, the earlier pass on a tie
  logic signed [19:0] best_magnitude;

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      best_delta <= '0;
    end else if (cordic_finished && pass_kind == SEARCH) begin
      if (search_index == 3'd0 || cordic_magnitude > best_magnitude) begin
        best_magnitude <= cordic_magnitude;
        best_delta <= search_delta;
      end
    end
  end

  assign vector_finished = ~vector_entry & ~cordic_load & ~cordic_busy & ~cordic_finished & (quarter_timer == 4'd0) & (slope_count == 3'd0);

  // round the corrections half up
  // The gain bound keeps every correction within 9 bits, so no clamp is needed.
  logic signed [20:0] rounded_i;
  logic signed [20:0] rounded_q;
  logic signed [8:0]  correction_i;
  logic signed [8:0]  correction_q;
  logic [53:0]        correction_build;

  assign rounded_i = (sum_i + 21'sd512) >>> 10;
  assign rounded_q = (sum_q + 21'sd512) >>> 10;
  assign correction_i = rounded_i[8:0];
  assign correction_q = rounded_q[8:0];

  always_ff @(posedge datapath_clk) begin
    // Decode the lane, since a variable part-select write simulates wrongly as a netlist
    for (int lane = 0; lane < 3; lane++) begin
      if (stage_valid[6] && stage6_lane == 2'(lane)) begin
        correction_build[18 * lane +: 18] <= {correction_q, correction_i};
      end
    end
  end

  // queue
  logic merge;
  assign merge = rgn_rvalid & (state == SUBTRACT);
  assign queue_push = subtract_pass ? (state == SUBTRACT) & stage_valid[6] & (stage6_lane == 2'd3) : (state == CORRELATE) & rgn_rvalid;
  assign queue_pop = subtract_pass ? merge : front_go & (front_lane == 2'd3);
  assign queue_push_data = subtract_pass ? {correction_q, correction_i, correction_build} : {8'd0, rgn_rdata};

  always_ff @(posedge datapath_clk) begin
    if (queue_push) begin
      queue[queue_write_pointer] <= queue_push_data;
    end
  end

  logic [8:0] read_count;
  logic [8:0] merge_count;
  logic [8:0] push_count;
  logic       read_load;

  always_ff @(posedge clk) begin
    if (!rst_n || priming) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_entries <= '0;
      reserved <= '0;
      push_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
        push_count <= push_count + 9'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      queue_entries <= queue_entries + {2'd0, queue_push} - {2'd0, queue_pop};

      // words that hold a queue entry from their reservation until it is popped
      if (subtract_pass) begin
        reserved <= reserved + {2'd0, front_go & (front_lane == 2'd0)} - {2'd0, queue_pop};
      end else begin
        reserved <= reserved + {2'd0, read_load} - {2'd0, queue_pop};
      end
    end
  end

  // subtract and saturate, lanes outside the burst having a zero correction
  logic [63:0]       merged;
  logic signed [9:0] difference [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      difference[k] = 10'(signed'(rgn_rdata[8 * k +: 8])) - 10'(signed'(queue_head[9 * k +: 9]));
      if (difference[k] > 10'sd127) begin
        merged[8 * k +: 8] = 8'h7F;
      end else if (difference[k] < -10'sd128) begin
        merged[8 * k +: 8] = 8'h80;
      end else begin
        merged[8 * k +: 8] = difference[k][7:0];
      end
    end
  end

  // request register, a waiting write before a read
  logic        request_free;
  logic        holding_valid;
  logic [63:0] holding_data;
  logic [9:0]  holding_word;
  logic [9:0]  merge_word;
  logic [9:0]  read_word;
  logic [2:0]  accept_history;
  logic [1:0]  open_words;
  logic        read_allowed;
  logic        write_load;
  logic        holding_load;

  assign request_free = ~rgn_req | rgn_ready;
  assign read_word = first_word + {1'b0, read_count};
  assign merge_word = first_word + {1'b0, merge_count};

  // A read is held back while a write waits or is due next cycle, so that every write-back
  // lands within six cycles of its read even when the sample writer takes the macro once.
  always_comb begin
    if (subtract_pass) begin
      read_allowed = (state == SUBTRACT) & (read_count != push_count) & ~holding_valid & ~merge & ~accept_history[2];
      read_allowed = read_allowed & ((open_words - {1'b0, write_accepted}) < 2'(OPEN_WORDS));
    end else begin
      read_allowed = (state == CORRELATE) & (read_count != word_total) & (reserved != 3'(QUEUE_DEPTH));
    end
  end

  assign write_load = request_free & (holding_valid | merge);
  assign read_load = request_free & ~holding_valid & ~merge & read_allowed;
  assign holding_load = merge & (holding_valid | ~request_free);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      rgn_req <= 1'b0;
      rgn_write <= 1'b0;
      holding_valid <= 1'b0;
      read_count <= '0;
      merge_count <= '0;
      written_count <= '0;
      open_words <= '0;
      accept_history <= '0;
    end else begin
      accept_history <= {accept_history[1:0], read_accepted};
      if (priming) begin
        read_count <= '0;
        merge_count <= '0;
        written_count <= '0;
        open_words <= '0;
      end else begin
        if (merge) begin
          merge_count <= merge_count + 9'd1;
        end
        if (read_load) begin
          read_count <= read_count + 9'd1;
        end
        if (write_accepted) begin
          written_count <= written_count + 9'd1;
        end
        open_words <= open_words + {1'b0, read_load & subtract_pass} - {1'b0, write_accepted};
      end
      if (write_load) begin
        rgn_req <= 1'b1;
        rgn_write <= 1'b1;
      end else if (read_load) begin
        rgn_req <= 1'b1;
        rgn_write <= 1'b0;
      end else if (request_free) begin
        rgn_req <= 1'b0;
      end
      if (holding_load) begin
        holding_valid <= 1'b1;
      end else if (write_load) begin
        holding_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (write_load) begin
      rgn_word <= holding_valid ? holding_word : merge_word;
      rgn_wdata <= holding_valid ? holding_data : merged;
    end else if (read_load) begin
      rgn_word <= read_word;
    end
    if (holding_load) begin
      holding_word <= merge_word;
      holding_data <= merged;
    end
  end

  // gain by restoring division, three cycles a quotient bit
  // The magnitude is always below twice the denominator, so twelve quotient bits are enough.
  // A negative sum is inverted, not negated, to keep a carry chain out of the load.
  logic        divide_component;
  logic        divide_load;
  logic [1:0]  divide_step;
  logic [3:0]  divide_bits;
  logic        divide_last;
  logic [25:0] remainder;
  logic [11:0] quotient;
  logic        negative;
  logic [12:0] trial_low;
  logic        trial_borrow;
  logic [12:0] trial_high;
  logic [25:0] magnitude;
  logic signed [25:0] divide_source;
  logic [11:0] rounded_gain;
  logic signed [11:0] gain_value;
  logic [24:0] denominator;

  always_comb begin
    if (frequency_mode) begin
      divide_source = {{6{slope_sum[19]}}, slope_sum};
    end else if (divide_component) begin
      divide_source = correlation_q;
    end else begin
      divide_source = correlation_i;
    end
  end

  assign magnitude = divide_source[25] ? ~divide_source : divide_source;
  assign divide_last = (divide_bits == 4'd12);
  assign divide_finished = divide_last & (divide_component | frequency_mode);
  assign rounded_gain = 12'(({1'b0, quotient} + 13'd1) >> 1);
  assign gain_value = negative ? -signed'(rounded_gain) : signed'(rounded_gain);

  always_ff @(posedge clk) begin
    if (!rst_n || state != DIVIDE) begin
      divide_component <= 1'b0;
      divide_load <= 1'b1;
      divide_step <= '0;
      divide_bits <= '0;
    end else if (divide_load) begin
      divide_load <= 1'b0;
    end else if (divide_last) begin
      divide_component <= 1'b1;
      divide_load <= 1'b1;
      divide_bits <= '0;
    end else if (divide_step == 2'd2) begin
      divide_step <= '0;
      divide_bits <= divide_bits + 4'd1;
    end else begin
      divide_step <= divide_step + 2'd1;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (state == DIVIDE) begin
      if (divide_load) begin
        // 10 x 1024 x length for the frequency slope, 64516 x length for the gain
        if (frequency_mode) begin
          denominator <= {3'd0, burst_length, 13'd0} + {5'd0, burst_length, 11'd0};
        end else begin
          denominator <= {burst_length, 16'd0} - {6'd0, burst_length, 10'd0} + {14'd0, burst_length, 2'd0};
        end
        remainder <= magnitude;
        negative <= divide_source[25];
        quotient <= '0;
      end else if (divide_last) begin
        if (divide_component) begin
          gain_q <= gain_value;
        end else begin
          gain_i <= gain_value;
        end
      end else if (divide_step == 2'd0) begin
        {trial_borrow, trial_low} <= {1'b0, remainder[12:0]} - {1'b0, denominator[12:0]};
      end else if (divide_step == 2'd1) begin
        trial_high <= remainder[25:13] - {1'b0, denominator[24:13]} - {12'd0, trial_borrow};
      end else begin
        remainder <= trial_high[12] ? {remainder[24:0], 1'b0} : {trial_high[11:0], trial_low, 1'b0};
        quotient <= {quotient[10:0], ~trial_high[12]};
      end
    end
  end

  // write-back within six cycles of the read
  logic [3:0] read_age [OPEN_WORDS];
  logic [1:0] ages;

  always_ff @(posedge clk) begin
    if (!rst_n || abort || state != SUBTRACT) begin
      ages <= '0;
    end else begin
      for (int k = 0; k < OPEN_WORDS; k++) begin
        if (read_age[k] != 4'd15) begin
          read_age[k] <= read_age[k] + 4'd1;
        end
      end
      if (write_accepted) begin
        write_deadline: assert (ages != 2'd0 && read_age[0] < 4'd6);
        read_age[0] <= read_age[1] + 4'd1;
      end
      if (read_accepted) begin
        read_age[ages[0]] <= '0;
      end
      ages <= ages + {1'b0, read_accepted} - {1'b0, write_accepted};
    end
  end

endmodule
