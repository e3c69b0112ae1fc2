// Regenerator vectoring CORDIC
module golconda_regen_cordic (
  input  logic               clk,
  input  logic               datapath_clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               load,
  input  logic signed [17:0] load_i,
  input  logic signed [17:0] load_q,
  output logic               busy,
  output logic               finished,
  output logic signed [19:0] magnitude,
  output logic [15:0]        angle
);

  localparam int STEPS = 8;
  localparam int WIDTH = 20;

  logic [2:0]  step;
  logic [4:0]  bit_count;
  logic        first_bit;
  logic        last_bit;
  logic        angle_bit;
  logic [19:0] x;
  logic [19:0] y;
  logic        y_sign;
  logic        clockwise;
  logic        beyond;
  logic        x_tap;
  logic        y_tap;
  logic        x_operand;
  logic        y_operand;
  logic        angle_operand;
  logic        x_carry;
  logic        y_carry;
  logic        angle_carry;
  logic        x_carry_in;
  logic        y_carry_in;
  logic        angle_carry_in;
  logic        x_sum;
  logic        y_sum;
  logic        angle_sum;
  logic [15:0] arctangent;

  assign first_bit = (bit_count == 5'd0);
  assign last_bit = (bit_count == 5'(WIDTH - 1));
  assign angle_bit = ~bit_count[4];

  // count bits within a rotation and rotations within a run
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      busy <= 1'b0;
      finished <= 1'b0;
      step <= '0;
      bit_count <= '0;
    end else begin
      finished <= 1'b0;
      if (load) begin
        busy <= 1'b1;
        step <= '0;
        bit_count <= '0;
      end else if (busy) begin
        bit_count <= last_bit ? 5'd0 : bit_count + 5'd1;
        if (last_bit) begin
          step <= step + 3'd1;
          if (step == 3'(STEPS - 1)) begin
            busy <= 1'b0;
            finished <= 1'b1;
          end
        end
      end
    end
  end

  // arctangent of 2**-step in 2**-16 turn
  always_comb begin
    case (step)
      3'd0: arctangent = 16'd8192;
      3'd1: arctangent = 16'd4836;
      3'd2: arctangent = 16'd2555;
      3'd3: arctangent = 16'd1297;
      3'd4: arctangent = 16'd651;
      3'd5: arctangent = 16'd326;
      3'd6: arctangent = 16'd163;
      3'd7: arctangent = 16'd81;
    endcase
  end

  // operand bits of the shifted partner
  // The registers turn right by one bit a cycle, so the old bit k + step of a value sits at
  // position step. Past the top bit the shift gives the sign, which is 0 for x.
  assign clockwise = ~y_sign;
  assign beyond = ({2'd0, step} > 5'(WIDTH - 1) - bit_count);
  assign x_tap = beyond ? 1'b0 : x[{2'd0, step}];
  assign y_tap = beyond ? y_sign : y[{2'd0, step}];
  assign x_operand = clockwise ? y_tap : ~y_tap;
  assign y_operand = clockwise ? ~x_tap : x_tap;
  assign angle_operand = clockwise ? arctangent[bit_count[3:0]] : ~arctangent[bit_count[3:0]];

  // serial sums, a subtraction taking the inverted operand and a carry in
  assign x_carry_in = first_bit ? ~clockwise : x_carry;
  assign y_carry_in = first_bit ? clockwise : y_carry;
  assign angle_carry_in = first_bit ? ~clockwise : angle_carry;
  assign x_sum = x[0] ^ x_operand ^ x_carry_in;
  assign y_sum = y[0] ^ y_operand ^ y_carry_in;
  assign angle_sum = angle[0] ^ angle_operand ^ angle_carry_in;

  // turn the values through the adders, least significant bit first
  // A negative x is turned by half a turn with the ones' complement, which needs no carry chain.
  always_ff @(posedge datapath_clk) begin
    if (load) begin
      x <= 20'(load_i) ^ {20{load_i[17]}};
      y <= 20'(load_q) ^ {20{load_i[17]}};
      y_sign <= load_q[17] ^ load_i[17];
      angle <= {load_i[17], 15'd0};
    end else if (busy) begin
      x <= {x_sum, x[19:1]};
      y <= {y_sum, y[19:1]};
      x_carry <= (x[0] & x_operand) | (x_carry_in & (x[0] ^ x_operand));
      y_carry <= (y[0] & y_operand) | (y_carry_in & (y[0] ^ y_operand));
      if (last_bit) begin
        y_sign <= y_sum;
      end
      if (angle_bit) begin
        angle <= {angle_sum, angle[15:1]};
        angle_carry <= (angle[0] & angle_operand) | (angle_carry_in & (angle[0] ^ angle_operand));
      end
    end
  end

  assign magnitude = signed'(x);

endmodule
