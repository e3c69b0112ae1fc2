// Viterbi detector
module golconda_viterbi
  import golconda_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            abort,
  input  logic            start,
  input  logic            step_valid,
  input  logic [7:0][6:0] branch_real,
  input  logic [7:0][6:0] branch_imaginary,
  output logic            error_valid,
  output logic [1:0]      error_sign,
  output logic            lvl_valid,
  output logic            lvl_value,
  output logic            lvl_last
);

  localparam int STATE_METRIC_W = 12;
  localparam int DEPTH = 64;
  localparam int FLOOR = 512;
  localparam int FIRST_OUTPUT = DEPTH - 1;
  localparam int LAST_STEP = BURST_LEVELS + DEPTH - 2;
  localparam logic [3:0] START_STATE = 4'b0010;

  typedef logic [STATE_METRIC_W-1:0] metric_t;

  function automatic metric_t extend(input logic [7:0] value);
    return {{(STATE_METRIC_W - 8){value[7]}}, value};
  endfunction

  // turn a branch value by the quadrant
  function automatic logic [7:0] branch(input logic [6:0] real_part, input logic [6:0] imaginary_part,
                                        input logic [1:0] quadrant);
    case (quadrant)
      2'd0: return {real_part[6], real_part};
      2'd1: return {imaginary_part[6], imaginary_part};
      2'd2: return -{real_part[6], real_part};
      default: return -{imaginary_part[6], imaginary_part};
    endcase
  endfunction

  // compare modulo 2**12
  function automatic logic below(input metric_t a, input metric_t b);
    metric_t difference;
    difference = a - b;
    return difference[STATE_METRIC_W-1];
  endfunction

  function automatic logic ahead(input metric_t a, input metric_t b);
    metric_t difference;
    difference = a - b;
    return !difference[STATE_METRIC_W-1] && (difference != '0);
  endfunction

  // count steps and tree levels
  logic active;
  logic [3:0] search;
  logic [8:0] step_count;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      active <= 1'b0;
      search <= '0;
      step_count <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (search[3] && step_count == 9'(LAST_STEP)) begin
        active <= 1'b0;
      end
      search <= {search[2:0], step_valid && active && !start};
      if (start) begin
        step_count <= '0;
      end else if (step_valid && active) begin
        step_count <= step_count + 9'd1;
      end
    end
  end

  // gate the datapath clocks
  logic datapath_clk;
  logic survivor_clk;
  logic acs_enable;

  assign acs_enable = step_valid && active && !start;

  golconda_clock_gate u_datapath_gate (
    .clk        (clk),
    .enable     (active || start),
    .test_enable(test_enable),
    .gated_clk  (datapath_clk)
  );

  golconda_clock_gate u_survivor_gate (
    .clk        (clk),
    .enable     (acs_enable),
    .test_enable(test_enable),
    .gated_clk  (survivor_clk)
  );

  // add, compare, select
  metric_t state_metric [16];
  logic [DEPTH-3:0] survivor [16];
  logic [1:0] quadrature_sign [16];
  metric_t acs_metric [16];
  logic [15:0] acs_decision;
  logic [1:0] acs_sign [16];

  for (genvar state = 0; state < 16; state++) begin : g_acs
    localparam logic [1:0] QUADRANT = 2'(state >> 2);
    localparam logic CURRENT = 1'((state >> 1) & 1);
    localparam logic FOLLOWING = 1'(state & 1);
    localparam logic [1:0] UP_QUADRANT = QUADRANT - 2'd1;
    localparam logic [1:0] DOWN_QUADRANT = QUADRANT + 2'd1;
    localparam int UP = int'({UP_QUADRANT, 1'b1, CURRENT});
    localparam int DOWN = int'({DOWN_QUADRANT, 1'b0, CURRENT});
    localparam int UP_PATTERN = int'({1'b1, CURRENT, FOLLOWING});
    localparam int DOWN_PATTERN = int'({1'b0, CURRENT, FOLLOWING});

    logic [7:0] up_branch;
    logic [7:0] down_branch;
    logic [7:0] branch_difference;
    metric_t metric_difference;
    logic [7:0] up_quadrature;
    logic [7:0] down_quadrature;
    logic [7:0] chosen_quadrature;

    // Compare through the branch difference, which is ready long before the metrics' carry chains.
    assign up_branch = branch(branch_real[UP_PATTERN], branch_imaginary[UP_PATTERN], UP_QUADRANT);
    assign down_branch = branch(branch_real[DOWN_PATTERN], branch_imaginary[DOWN_PATTERN], DOWN_QUADRANT);
    assign branch_difference = up_branch - down_branch;
    assign metric_difference = state_metric[UP] - state_metric[DOWN] + {{(STATE_METRIC_W - 8){branch_difference[7]}}, branch_difference};
    assign acs_decision[state] = !metric_difference[STATE_METRIC_W-1];
    assign acs_metric[state] = acs_decision[state] ? state_metric[UP] + extend(up_branch) : state_metric[DOWN] + extend(down_branch);

    // keep the quadrature error sign
    assign up_quadrature = branch(branch_imaginary[UP_PATTERN], -branch_real[UP_PATTERN], UP_QUADRANT);
    assign down_quadrature = branch(branch_imaginary[DOWN_PATTERN], -branch_real[DOWN_PATTERN], DOWN_QUADRANT);
    assign chosen_quadrature = acs_decision[state] ? up_quadrature : down_quadrature;
    assign acs_sign[state] = chosen_quadrature == '0 ? 2'b00 : {chosen_quadrature[7], 1'b1};

    // Exchange the survivors. Bit k holds the decision k + 2 steps back, because the
    // two newest levels are the state's own and need no register.
    always_ff @(posedge survivor_clk) begin
      if (acs_decision[state]) begin
        survivor[state] <= {survivor[UP][DEPTH-4:0], 1'b1};
      end else begin
        survivor[state] <= {survivor[DOWN][DEPTH-4:0], 1'b0};
      end
      quadrature_sign[state] <= acs_sign[state];
    end
  end

  // find the best state, a tree level per cycle
  // Later levels read the metrics again by index after the floor, which cannot change the winner because
  // the best metric never falls below the floor.
  logic [7:0] pair_upper;
  logic [3:0] quarter_index [4];
  logic [3:0] half_index [2];
  logic [3:0] pair_index [8];
  logic [3:0] best_index;
  metric_t best_metric;
  metric_t half_metric [2];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pair_index[k] = {3'(k), pair_upper[k]};
    end
    for (int k = 0; k < 2; k++) begin
      half_metric[k] = state_metric[half_index[k]];
    end
  end

  assign best_index = ahead(half_metric[1], half_metric[0]) ? half_index[1] : half_index[0];

  always_ff @(posedge datapath_clk) begin
    if (search[0]) begin
      for (int k = 0; k < 8; k++) begin
        pair_upper[k] <= ahead(state_metric[2*k+1], state_metric[2*k]);
      end
    end
    if (search[1]) begin
      for (int k = 0; k < 4; k++) begin
        if (ahead(state_metric[pair_index[2*k+1]], state_metric[pair_index[2*k]])) begin
          quarter_index[k] <= pair_index[2*k+1];
        end else begin
          quarter_index[k] <= pair_index[2*k];
        end
      end
    end
    if (search[2]) begin
      for (int k = 0; k < 2; k++) begin
        if (ahead(state_metric[quarter_index[2*k+1]], state_metric[quarter_index[2*k]])) begin
          half_index[k] <= quarter_index[2*k+1];
        end else begin
          half_index[k] <= quarter_index[2*k];
        end
      end
    end
    if (start) begin
      best_metric <= '0;
    end else if (search[3]) begin
      best_metric <= state_metric[best_index];
    end
  end

  // load, update and floor the metrics
  metric_t floor_metric;

  assign floor_metric = best_metric - metric_t'(FLOOR);

  always_ff @(posedge datapath_clk) begin
    for (int index = 0; index < 16; index++) begin
      if (start) begin
        state_metric[index] <= (4'(index) == START_STATE) ? '0 : -metric_t'(FLOOR);
      end else if (acs_enable) begin
        state_metric[index] <= acs_metric[index];
      end else if (search[0] && below(state_metric[index], floor_metric)) begin
        state_metric[index] <= floor_metric;
      end
    end
  end

  // put out level and error sign
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      error_valid <= 1'b0;
      error_sign <= 2'b00;
      lvl_valid <= 1'b0;
      lvl_value <= 1'b0;
      lvl_last <= 1'b0;
    end else begin
      error_valid <= search[3];
      lvl_valid <= search[3] && step_count >= 9'(FIRST_OUTPUT);
      lvl_last <= search[3] && step_count == 9'(LAST_STEP);
      if (search[3]) begin
        error_sign <= quadrature_sign[best_index];
        lvl_value <= survivor[best_index][DEPTH-3];
      end
    end
  end

  // The demodulator spaces steps by four cycles and holds the branch inputs until the next step.
  always_ff @(posedge clk) begin
    if (rst_n && step_valid) begin
      assert (!(search[0] || search[1] || search[2]));
    end
  end

endmodule
