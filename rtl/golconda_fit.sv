// Candidate fit
module golconda_fit
  import golconda_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               abort,
  input  logic               start,
  input  logic               channel,
  input  logic [1:0]         slot,
  output logic               cand_req,
  input  logic               cand_valid,
  input  logic               cand_found,
  input  logic [10:0]        cand_offset,
  input  logic [4:0]         cand_bin,
  input  logic [10:0]        cand_metric,
  output logic               fcmd_valid,
  input  logic               fcmd_ready,
  output logic [10:0]        fcmd_offset,
  output logic [11:0]        fcmd_count,
  output logic [4:0]         fcmd_bin,
  input  logic               res_valid,
  input  logic [10:0]        res_offset,
  input  logic [4:0]         res_bin,
  input  logic signed [15:0] res_i,
  input  logic signed [15:0] res_q,
  input  logic [31:0]        res_power,
  output logic               empty,
  output logic               par_valid,
  output logic [10:0]        par_offset,
  output logic [1:0]         par_frac,
  output logic signed [15:0] par_freq,
  output logic [15:0]        par_phase,
  output logic [10:0]        par_metric
);

  localparam int MAX_MOVES = 4;
  localparam logic [10:0] OFFSET_LOW = 11'd1;
  localparam logic [10:0] OFFSET_HIGH = 11'd2046;
  localparam int CORDIC_STEPS = 14;
  localparam int CORDIC_W = 21;
  localparam int DIVISOR_BITS = 16;
  localparam int TIMING_COUNT = 8;
  localparam int FREQUENCY_COUNT = 11;

  typedef enum logic [4:0] {
    IDLE,
    WAIT_CANDIDATE,
    COMMAND,
    COLLECT,
    DECIDE,
    SCALE_POWERS,
    SHAPE,
    NORMALIZE,
    DIVIDE_CHECK,
    DIVIDE,
    ROUND,
    DENOMINATOR_FORM,
    DENOMINATOR_LOAD,
    DENOMINATOR_VECTOR,
    NUMERATOR_FORM,
    NUMERATOR_LOAD,
    NUMERATOR_ROTATE,
    PROJECTION,
    PHASE_LOAD,
    PHASE_VECTOR,
    COMBINE_DELAY,
    COMBINE_RESIDUAL,
    COMBINE_PHASE,
    COMBINE_SHIFT,
    FINISH
  } state_t;

  typedef logic signed [CORDIC_W-1:0] cordic_t;

  function automatic logic [15:0] arctangent(input logic [3:0] index);
    case (index)
      4'd0: return 16'd8192;
      4'd1: return 16'd4836;
      4'd2: return 16'd2555;
      4'd3: return 16'd1297;
      4'd4: return 16'd651;
      4'd5: return 16'd326;
      4'd6: return 16'd163;
      4'd7: return 16'd81;
      4'd8: return 16'd41;
      4'd9: return 16'd20;
      4'd10: return 16'd10;
      4'd11: return 16'd5;
      4'd12: return 16'd3;
      default: return 16'd1;
    endcase
  endfunction

  function automatic logic [10:0] clamp_offset(input logic signed [12:0] value);
    if (value < 13'sd1) begin
      return OFFSET_LOW;
    end else if (value > 13'sd2046) begin
      return OFFSET_HIGH;
    end else begin
      return value[10:0];
    end
  endfunction

  state_t state;

  // pulse the handshakes
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      cand_req <= 1'b0;
      empty <= 1'b0;
      par_valid <= 1'b0;
    end else begin
      cand_req <= start;
      empty <= state == WAIT_CANDIDATE && cand_valid && !cand_found;
      par_valid <= state == FINISH;
    end
  end

  logic datapath_clk;

  golconda_clock_gate u_datapath_gate (
    .clk        (clk),
    .enable     (state != IDLE || start),
    .test_enable(test_enable),
    .gated_clk  (datapath_clk)
  );

  // drive the rescore command
  logic [10:0] offset;
  logic [4:0] centre_bin;
  logic [2:0] moves;

  assign fcmd_valid = state == COMMAND;
  assign fcmd_offset = offset - 11'd1;
  assign fcmd_count = 12'd3;
  assign fcmd_bin = centre_bin;

  // results by offset (row) and bin (column)
  logic [1:0] row;
  logic [1:0] column;
  logic [1:0] best_row;
  logic [1:0] best_column;
  logic [31:0] best_power;
  logic [31:0] power [3];
  logic signed [15:0] value_i [3];
  logic signed [15:0] value_q [3];
  logic bracketed;

  assign bracketed = best_row == 2'd1 && best_column == 2'd1;

  // divider
  logic signed [CORDIC_W-1:0] numerator;
  logic signed [CORDIC_W-1:0] denominator;
  logic [18:0] remainder;
  logic [17:0] divisor;
  logic [CORDIC_W-1:0] magnitude;
  logic saturated;
  logic [10:0] quotient;
  logic [3:0] iteration;
  logic frequency_pass;
  logic [11:0] rounded;
  logic [7:0] timing_rounded;
  logic signed [10:0] frequency_rounded;
  logic powers_large;
  logic signed [18:0] curvature;
  logic signed [17:0] slope;

  assign powers_large = (power[0][31:16] | power[1][31:16] | power[2][31:16]) != '0;
  assign curvature = {1'b0, power[1][15:0], 1'b0} - {3'b000, power[0][15:0]} - {3'b000, power[2][15:0]};
  assign slope = {2'b00, power[2][15:0]} - {2'b00, power[0][15:0]};
  assign divisor = frequency_pass ? {2'b00, denominator[15:0]} : {1'b0, denominator[15:0], 1'b0};
  assign magnitude = numerator < 0 ? -numerator : numerator;
  assign saturated = 22'(magnitude) >= {3'd0, divisor, 1'b0};
  assign rounded = ({1'b0, quotient} + 12'd1) >> 1;
  assign timing_rounded = rounded > 12'd127 ? 8'd127 : rounded[7:0];
  assign frequency_rounded = rounded > 12'd1023 ? 11'sd1023 : 11'(rounded);

  // CORDIC
  cordic_t x;
  cordic_t y;
  cordic_t x_term;
  cordic_t y_term;
  logic [15:0] angle_term;
  logic direction;
  logic adding;
  logic [15:0] angle;
  logic [CORDIC_STEPS-1:0] signs;
  logic flip;
  logic [3:0] step;
  logic next_direction;
  cordic_t denominator_i;
  cordic_t denominator_q;
  cordic_t numerator_i;
  cordic_t numerator_q;

  assign next_direction = state == NUMERATOR_ROTATE ? signs[0] : !y[CORDIC_W-1];
  assign denominator_i = 2 * cordic_t'(value_i[1]) - cordic_t'(value_i[0]) - cordic_t'(value_i[2]);
  assign denominator_q = 2 * cordic_t'(value_q[1]) - cordic_t'(value_q[0]) - cordic_t'(value_q[2]);
  assign numerator_i = cordic_t'(value_i[0]) - cordic_t'(value_i[2]);
  assign numerator_q = cordic_t'(value_q[0]) - cordic_t'(value_q[2]);

  // results and their combination
  logic signed [7:0] timing;
  logic signed [10:0] measured;
  logic signed [11:0] delay;
  logic signed [11:0] residual;
  logic signed [3:0] timing_step;
  logic signed [11:0] step_rounded;
  logic signed [15:0] signed_bin;
  logic signed [15:0] frequency;
  logic [12:0] position;
  logic [15:0] phase_base;
  logic [15:0] phase_shift;
  logic [3:0] step_magnitude;
  logic signed [19:0] frequency_multiple;
  logic signed [19:0] frequency_times_step;
  logic [10:0] metric;

  // The outputs read the result registers, which change only after the next start.
  assign par_offset = position[12:2];
  assign par_frac = position[1:0];
  assign par_freq = frequency;
  assign par_phase = phase_base;
  assign par_metric = metric;

  assign step_rounded = (delay + 12'sd8) >>> 4;
  assign signed_bin = 16'($signed(centre_bin));
  assign step_magnitude = timing_step < 0 ? 4'(-timing_step) : 4'(timing_step);
  assign frequency_multiple = (step_magnitude[0] ? 20'(frequency) : 20'sd0) + (step_magnitude[1] ? 20'(frequency) <<< 1 : 20'sd0)
                            + (step_magnitude[2] ? 20'(frequency) <<< 2 : 20'sd0);
  assign frequency_times_step = timing_step < 0 ? -frequency_multiple : frequency_multiple;

  // state machine
  logic cordic_last;

  assign cordic_last = adding && step == 4'(CORDIC_STEPS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= IDLE;
    end else if (start) begin
      state <= WAIT_CANDIDATE;
    end else begin
      case (state)
        WAIT_CANDIDATE: begin
          if (cand_valid) begin
            state <= cand_found ? COMMAND : IDLE;
          end
        end
        COMMAND: begin
          if (fcmd_ready) begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          if (res_valid && row == 2'd2 && column == 2'd2) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          state <= (!bracketed && moves != 3'(MAX_MOVES)) ? COMMAND : SCALE_POWERS;
        end
        SCALE_POWERS: begin
          if (!powers_large) begin
            state <= SHAPE;
          end
        end
        SHAPE: begin
          state <= NORMALIZE;
        end
        NORMALIZE: begin
          if (!frequency_pass && denominator <= 0) begin
            state <= DENOMINATOR_FORM;
          end else if (denominator < 21'sd65536) begin
            state <= DIVIDE_CHECK;
          end
        end
        DIVIDE_CHECK: begin
          state <= saturated ? ROUND : DIVIDE;
        end
        DIVIDE: begin
          if (iteration == '0) begin
            state <= ROUND;
          end
        end
        ROUND: begin
          state <= frequency_pass ? PHASE_LOAD : DENOMINATOR_FORM;
        end
        DENOMINATOR_FORM: begin
          state <= DENOMINATOR_LOAD;
        end
        DENOMINATOR_LOAD: begin
          state <= DENOMINATOR_VECTOR;
        end
        DENOMINATOR_VECTOR: begin
          if (cordic_last) begin
            state <= NUMERATOR_FORM;
          end
        end
        NUMERATOR_FORM: begin
          state <= x == '0 ? PHASE_LOAD : NUMERATOR_LOAD;
        end
        NUMERATOR_LOAD: begin
          state <= NUMERATOR_ROTATE;
        end
        NUMERATOR_ROTATE: begin
          if (cordic_last) begin
            state <= PROJECTION;
          end
        end
        PROJECTION: begin
          state <= NORMALIZE;
        end
        PHASE_LOAD: begin
          state <= PHASE_VECTOR;
        end
        PHASE_VECTOR: begin
          if (cordic_last) begin
            state <= COMBINE_DELAY;
          end
        end
        COMBINE_DELAY: begin
          state <= COMBINE_RESIDUAL;
        end
        COMBINE_RESIDUAL: begin
          state <= COMBINE_PHASE;
        end
        COMBINE_PHASE: begin
          state <= COMBINE_SHIFT;
        end
        COMBINE_SHIFT: begin
          state <= FINISH;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // take the candidate and move the centre
  always_ff @(posedge datapath_clk) begin
    if (state == WAIT_CANDIDATE && cand_valid) begin
      offset <= clamp_offset(13'(cand_offset));
      centre_bin <= cand_bin;
      metric <= cand_metric;
      moves <= '0;
    end
    if (state == DECIDE && !bracketed && moves != 3'(MAX_MOVES)) begin
      offset <= clamp_offset(13'(offset) + 13'(best_row) - 13'sd1);
      centre_bin <= centre_bin + 5'(best_column) - 5'd1;
      moves <= moves + 3'd1;
    end
  end

  // collect the nine results, then scale the three powers of the centre bin to 16 bits
  always_ff @(posedge datapath_clk) begin
    if (state == SCALE_POWERS && powers_large) begin
      for (int k = 0; k < 3; k++) begin
        power[k] <= power[k] >> 1;
      end
    end else if (state == COMMAND) begin
      row <= '0;
      column <= '0;
    end else if (state == COLLECT && res_valid) begin
      if ((row == '0 && column == '0) || res_power > best_power) begin
        best_power <= res_power;
        best_row <= row;
        best_column <= column;
      end
      if (column == 2'd1) begin
        power[row] <= res_power;
      end
      if (row == 2'd1) begin
        value_i[column] <= res_i;
        value_q[column] <= res_q;
      end
      if (column == 2'd2) begin
        column <= '0;
        row <= row + 2'd1;
      end else begin
        column <= column + 2'd1;
      end
    end
  end

  // scale to a 16-bit divisor, then divide a bit per cycle
  always_ff @(posedge datapath_clk) begin
    case (state)
      SHAPE: begin
        numerator <= CORDIC_W'(slope);
        denominator <= CORDIC_W'(curvature);
        frequency_pass <= 1'b0;
        timing <= '0;
      end
      PROJECTION: begin
        numerator <= x;
        frequency_pass <= 1'b1;
      end
      NORMALIZE: begin
        if (denominator >= 21'sd65536) begin
          denominator <= denominator >>> 1;
          numerator <= numerator >>> 1;
        end
      end
      DIVIDE_CHECK: begin
        remainder <= magnitude[18:0];
        quotient <= saturated ? '1 : '0;
        iteration <= frequency_pass ? 4'(FREQUENCY_COUNT - 1) : 4'(TIMING_COUNT - 1);
      end
      DIVIDE: begin
        if (remainder >= {1'b0, divisor}) begin
          remainder <= (remainder - {1'b0, divisor}) << 1;
          quotient <= {quotient[9:0], 1'b1};
        end else begin
          remainder <= remainder << 1;
          quotient <= {quotient[9:0], 1'b0};
        end
        iteration <= iteration - 4'd1;
      end
      ROUND: begin
        if (frequency_pass) begin
          measured <= numerator < 0 ? -frequency_rounded : frequency_rounded;
        end else begin
          timing <= numerator < 0 ? -8'(timing_rounded) : 8'(timing_rounded);
        end
      end
      DENOMINATOR_FORM: begin
        measured <= '0;
      end
      NUMERATOR_FORM: begin
        denominator <= x;
      end
      default: begin
      end
    endcase
  end

  // run the CORDIC, shifting and adding in turn
  // The add cycle is marked by its own register, so that no state decode lies before the adders.
  logic cordic_add;
  logic cordic_shift;

  assign cordic_shift = (state == DENOMINATOR_VECTOR || state == NUMERATOR_ROTATE || state == PHASE_VECTOR) && !adding;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      cordic_add <= 1'b0;
    end else begin
      cordic_add <= cordic_shift;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (cordic_add) begin
      x <= x + y_term + cordic_t'(!direction);
      y <= y + x_term + cordic_t'(direction);
      angle <= angle + angle_term + 16'(!direction);
      adding <= 1'b0;
      step <= step + 4'd1;

      // record the directions of D, then hand them out in the same order for N
      if (state == DENOMINATOR_VECTOR) begin
        signs <= {direction, signs[CORDIC_STEPS-1:1]};
      end else if (state == NUMERATOR_ROTATE) begin
        signs <= {1'b0, signs[CORDIC_STEPS-1:1]};
      end
    end else if (cordic_shift) begin
      adding <= 1'b1;
      direction <= next_direction;

      // Subtract as the complement plus one, so that the add cycle holds no choice.
      if (next_direction) begin
        x_term <= ~(x >>> step);
        y_term <= y >>> step;
        angle_term <= arctangent(step);
      end else begin
        x_term <= x >>> step;
        y_term <= ~(y >>> step);
        angle_term <= ~arctangent(step);
      end
    end else begin
      case (state)
        DENOMINATOR_FORM: begin
          x <= denominator_i;
          y <= denominator_q;
        end
        DENOMINATOR_LOAD: begin
          flip <= x < 0;
          x <= x < 0 ? -x : x;
          y <= x < 0 ? -y : y;
          angle <= '0;
          step <= '0;
          adding <= 1'b0;
        end
        NUMERATOR_FORM: begin
          x <= numerator_i;
          y <= numerator_q;
        end
        NUMERATOR_LOAD: begin
          x <= flip ? -x : x;
          y <= flip ? -y : y;
          step <= '0;
          adding <= 1'b0;
        end
        PHASE_LOAD: begin
          x <= value_i[1] < 0 ? -cordic_t'(value_i[1]) : cordic_t'(value_i[1]);
          y <= value_i[1] < 0 ? -cordic_t'(value_q[1]) : cordic_t'(value_q[1]);
          angle <= value_i[1] < 0 ? 16'd32768 : 16'd0;
          step <= '0;
          adding <= 1'b0;
        end
        default: begin
        end
      endcase
    end
  end

  // combine timing, frequency and phase
  always_ff @(posedge datapath_clk) begin
    case (state)
      COMBINE_DELAY: begin
        delay <= 12'(timing) - 12'(timing >>> 4) - 12'(measured >>> 3) - 12'(measured >>> 5) - 12'(measured >>> 6);
      end
      COMBINE_RESIDUAL: begin
        residual <= 12'(measured) - (delay >>> 1) + (delay >>> 3) - (delay >>> 5);
        if (step_rounded > 12'sd4) begin
          timing_step <= 4'sd4;
        end else if (step_rounded < -12'sd4) begin
          timing_step <= -4'sd4;
        end else begin
          timing_step <= step_rounded[3:0];
        end
      end
      COMBINE_PHASE: begin
        frequency <= (signed_bin <<< 9) + 16'(residual);
        position <= {offset, 2'b00} + 13'(timing_step);
        phase_base <= angle - 16'(signed_bin <<< 9) - 16'(signed_bin <<< 8) - (16'(residual) <<< 6) + 16'(residual) + 16'(residual >>> 1);
      end
      COMBINE_SHIFT: begin
        phase_shift <= 16'(frequency_times_step >>> 2);
      end
      FINISH: begin
        phase_base <= phase_base + phase_shift;
      end
      default: begin
      end
    endcase
  end

endmodule
