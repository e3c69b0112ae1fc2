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

  // count steps and quadrant cycles
  // Quadrants run in the order 0, 1, 3, 2. The first quadrant of a step never reads the states of
  // the last one, which are floored a cycle late.
  logic active;
  logic step_accept;
  logic [3:1] acs_phase;
  logic acs_last;
  logic [1:0] quadrant;
  logic [3:0] scan;
  logic scan_last;
  logic [8:0] step_count;

  assign step_accept = step_valid && active && !start;
  assign acs_last = acs_phase[3];
  assign quadrant = {acs_phase[2] || acs_phase[3], acs_phase[1] || acs_phase[2]};
  assign scan_last = scan[3];

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      active <= 1'b0;
      acs_phase <= '0;
      scan <= '0;
      step_count <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (scan_last && step_count == 9'(LAST_STEP)) begin
        active <= 1'b0;
      end
      if (start) begin
        acs_phase <= '0;
        scan <= '0;
      end else begin
        acs_phase <= {acs_phase[2:1], step_accept};
        scan <= {acs_phase, step_accept};
      end
      if (start) begin
        step_count <= '0;
      end else if (acs_last) begin
        step_count <= step_count + 9'd1;
      end
    end
  end

  // gate the datapath clocks
  logic datapath_clk;
  logic survivor_clk;

  golconda_clock_gate u_datapath_gate (
    .clk        (clk),
    .enable     (active || start),
    .test_enable(test_enable),
    .gated_clk  (datapath_clk)
  );

  golconda_clock_gate u_survivor_gate (
    .clk        (clk),
    .enable     (acs_last),
    .test_enable(test_enable),
    .gated_clk  (survivor_clk)
  );

  // add, compare, select
  // Each of the four units serves the state with its own (c, x) in every quadrant. Results of the
  // first three quadrants wait in the held registers, because later quadrants still read the old
  // metrics.
  metric_t state_metric [16];
  logic [DEPTH-3:0] survivor [16];
  metric_t acs_metric [4];
  logic [3:0] acs_decision;
  logic [1:0] acs_sign [4];
  metric_t held_metric [12];
  logic [11:0] held_decision;
  logic [1:0] held_sign [12];
  logic [1:0] last_sign [4];
  logic [15:0] decision;

  for (genvar unit = 0; unit < 4; unit++) begin : g_acs
    localparam logic CURRENT = 1'((unit >> 1) & 1);
    localparam int UP_PATTERN = 4 + unit;
    localparam int DOWN_PATTERN = unit;

    logic [1:0] up_quadrant;
    logic [1:0] down_quadrant;
    metric_t up_metric;
    metric_t down_metric;
    logic [7:0] up_branch;
    logic [7:0] down_branch;
    metric_t up_total;
    metric_t down_total;
    metric_t total_difference;
    logic [7:0] chosen_quadrature;

    // select the predecessors of this cycle's state
    assign up_quadrant = quadrant - 2'd1;
    assign down_quadrant = quadrant + 2'd1;
    assign up_metric = state_metric[{up_quadrant, 1'b1, CURRENT}];
    assign down_metric = state_metric[{down_quadrant, 1'b0, CURRENT}];

    assign up_branch = branch(branch_real[UP_PATTERN], branch_imaginary[UP_PATTERN], up_quadrant);
    assign down_branch = branch(branch_real[DOWN_PATTERN], branch_imaginary[DOWN_PATTERN], down_quadrant);
    assign up_total = up_metric + extend(up_branch);
    assign down_total = down_metric + extend(down_branch);
    assign total_difference = up_total - down_total;
    assign acs_decision[unit] = !total_difference[STATE_METRIC_W-1];
    assign acs_metric[unit] = acs_decision[unit] ? up_total : down_total;

    // The quadrature error is the branch value of the next quadrant.
    assign chosen_quadrature = acs_decision[unit]
                             ? branch(branch_real[UP_PATTERN], branch_imaginary[UP_PATTERN], up_quadrant + 2'd1)
                             : branch(branch_real[DOWN_PATTERN], branch_imaginary[DOWN_PATTERN], down_quadrant + 2'd1);
    assign acs_sign[unit] = chosen_quadrature == '0 ? 2'b00 : {chosen_quadrature[7], 1'b1};

    // hold the results of quadrants 0, 1 and 3
    always_ff @(posedge datapath_clk) begin
      if (step_accept) begin
        held_metric[unit] <= acs_metric[unit];
        held_decision[unit] <= acs_decision[unit];
        held_sign[unit] <= acs_sign[unit];
      end
      if (acs_phase[1]) begin
        held_metric[4+unit] <= acs_metric[unit];
        held_decision[4+unit] <= acs_decision[unit];
        held_sign[4+unit] <= acs_sign[unit];
      end
      if (acs_phase[2]) begin
        held_metric[8+unit] <= acs_metric[unit];
        held_decision[8+unit] <= acs_decision[unit];
        held_sign[8+unit] <= acs_sign[unit];
      end
    end
  end

  // Quadrant 2 has no held registers and its sign is kept for the search only.
  always_ff @(posedge survivor_clk) begin
    for (int unit = 0; unit < 4; unit++) begin
      last_sign[unit] <= acs_sign[unit];
    end
  end

  assign decision = {held_decision[11:8], acs_decision, held_decision[7:0]};

  // Exchange the survivors. Bit k holds the decision k + 2 steps back, because the two newest
  // levels are the state's own. Odd bits are stored inverted, so that every bit is one inverting mux.
  for (genvar state = 0; state < 16; state++) begin : g_survivor
    localparam int UP = int'({2'(state >> 2) - 2'd1, 1'b1, 1'((state >> 1) & 1)});
    localparam int DOWN = int'({2'(state >> 2) + 2'd1, 1'b0, 1'((state >> 1) & 1)});

    logic [DEPTH-4:0] chosen;

    assign chosen = decision[state] ? survivor[UP][DEPTH-4:0] : survivor[DOWN][DEPTH-4:0];

    always_ff @(posedge survivor_clk) begin
      survivor[state] <= {~chosen, decision[state]};
    end
  end

  // find the best state, one quadrant a cycle behind the units
  // The search sees the unfloored metrics and keeps the lowest index among equal maxima, which is
  // what a tree of strict compares gives while all metrics lie within 2**11 of each other. Held
  // states are scanned before the survivors move, so their level is taken from the predecessor.
  metric_t candidate_metric [4];
  logic [3:0] candidate_level;
  logic [1:0] candidate_sign [4];
  metric_t running_metric;
  logic running_level;
  logic [1:0] running_sign;
  logic running_high;
  logic [3:0] beats_running;
  logic [3:0] wins;
  metric_t scan_metric;
  logic scan_level;
  logic [1:0] scan_sign;
  logic [1:0] held_row;
  logic [1:0] held_quadrant;

  // Every held read stays inside the 12 entries in every state. Scan cycles
  // of two steps less than four cycles apart would set scan[1] and scan[2]
  // together; the spacing assertion below rules that out, and the later row
  // then takes the read, so no port changes in a reachable state.
  assign held_row = {scan[2], scan[1] && !scan[2]};
  assign held_quadrant = {scan[2], scan[1] || scan[2]};

  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      if (scan[3]) begin
        candidate_metric[unit] = state_metric[8+unit];
        candidate_level[unit] = !survivor[8+unit][DEPTH-3];
        candidate_sign[unit] = last_sign[unit];
      end else begin
        candidate_metric[unit] = held_metric[{held_row, 2'(unit)}];
        candidate_level[unit] = held_decision[{held_row, 2'(unit)}]
                              ? survivor[{held_quadrant - 2'd1, 1'b1, 1'(unit >> 1)}][DEPTH-4]
                              : survivor[{held_quadrant + 2'd1, 1'b0, 1'(unit >> 1)}][DEPTH-4];
        candidate_sign[unit] = held_sign[{held_row, 2'(unit)}];
      end
    end
  end

  // compare every candidate with the running best and with each other
  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      if (scan[0]) begin
        beats_running[unit] = 1'b1;
      end else if (running_high) begin
        beats_running[unit] = !below(candidate_metric[unit], running_metric);
      end else begin
        beats_running[unit] = ahead(candidate_metric[unit], running_metric);
      end
    end
    for (int unit = 0; unit < 4; unit++) begin
      wins[unit] = beats_running[unit];
      for (int other = 0; other < 4; other++) begin
        if (other < unit) begin
          wins[unit] = wins[unit] && ahead(candidate_metric[unit], candidate_metric[other]);
        end else if (other > unit) begin
          wins[unit] = wins[unit] && !ahead(candidate_metric[other], candidate_metric[unit]);
        end
      end
    end
  end

  always_comb begin
    scan_metric = running_metric;
    scan_level = running_level;
    scan_sign = running_sign;
    for (int unit = 0; unit < 4; unit++) begin
      if (wins[unit]) begin
        scan_metric = candidate_metric[unit];
        scan_level = candidate_level[unit];
        scan_sign = candidate_sign[unit];
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (scan[0] || scan[1] || scan[2]) begin
      running_metric <= scan_metric;
      running_level <= scan_level;
      running_sign <= scan_sign;
      running_high <= scan[2] && wins != '0;
    end
  end

  // The best metric changes at the end of the last scan cycle, after its old value has floored
  // the held quadrants and the late quadrant 2.
  metric_t best_metric;

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      best_metric <= '0;
    end else if (scan_last) begin
      best_metric <= scan_metric;
    end
  end

  // load, update and floor the metrics
  metric_t floor_metric;

  assign floor_metric = best_metric - metric_t'(FLOOR);

  always_ff @(posedge datapath_clk) begin
    for (int index = 0; index < 16; index++) begin
      if (start) begin
        state_metric[index] <= (4'(index) == START_STATE) ? '0 : -metric_t'(FLOOR);
      end else if (acs_last) begin
        if (index >= 8 && index < 12) begin
          state_metric[index] <= acs_metric[index - 8];
        end else if (below(held_metric[index < 8 ? index : index - 4], floor_metric)) begin
          state_metric[index] <= floor_metric;
        end else begin
          state_metric[index] <= held_metric[index < 8 ? index : index - 4];
        end
      end else if (scan_last && index >= 8 && index < 12 && below(state_metric[index], floor_metric)) begin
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
      error_valid <= scan_last;
      lvl_valid <= scan_last && step_count >= 9'(FIRST_OUTPUT);
      lvl_last <= scan_last && step_count == 9'(LAST_STEP);
      if (scan_last) begin
        error_sign <= scan_sign;
        lvl_value <= scan_level;
      end
    end
  end

  // The demodulator spaces steps by four cycles or more and holds the branch inputs until the next step.
  always_ff @(posedge clk) begin
    if (rst_n && step_valid) begin
      assert (acs_phase == '0);
    end
  end

endmodule
