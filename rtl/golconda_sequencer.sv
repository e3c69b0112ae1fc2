// Window and pass sequencer
module golconda_sequencer
  import golconda_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,
  input  logic [11:0] write_index,
  input  logic        write_strobe,
  input  logic        ctrl_enable,
  input  logic [2:0]  ctrl_max_passes,
  input  logic [7:0]  ctrl_threshold,
  input  logic [4:0]  ctrl_metric_shift,
  input  logic        clear_toggle,
  input  logic        skip_toggle,
  output logic        abort,
  output logic        window_start,
  output logic [7:0]  threshold,
  output logic [4:0]  metric_shift,
  output logic        channel,
  output logic [1:0]  slot,
  output logic [2:0]  pass,
  output logic        scan_valid,
  input  logic        scan_ready,
  output logic        bank_to_fit,
  input  logic        metric_write,
  input  logic        scan_done,
  output logic        pick_start,
  input  logic        pick_done,
  input  logic [6:0]  candidate_count,
  output logic        fit_start,
  input  logic        fit_empty,
  input  logic        par_valid,
  input  logic        frame_done,
  input  logic        frame_ok,
  input  logic        frame_new,
  input  logic        frame_sent,
  output logic        regen_start,
  input  logic        regen_done,
  output logic        busy,
  output logic [1:0]  done_events,
  output logic [1:0]  abandon_events,
  output logic [1:0]  sent_events,
  output logic [1:0]  failure_events,
  output logic [1:0]  repeat_events,
  output logic [7:0]  candidates_total,
  output logic [23:0] scan_cycles
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    SCAN,
    SCAN_WAIT,
    PICK_WAIT,
    FIT_WAIT,
    FRAME_WAIT,
    REGEN_WAIT
  } state_t;

  state_t state;

  // Register slot boundaries of the writer
  logic       boundary;
  logic [1:0] boundaries_seen;
  logic       window_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary <= 1'b0;
    end else begin
      boundary <= write_strobe && write_index[9:0] == 10'h3FF;
    end
  end

  // Skip the first two boundaries after reset, so that a window has three written slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundaries_seen <= '0;
    end else if (boundary && !boundaries_seen[1]) begin
      boundaries_seen <= boundaries_seen + 2'd1;
    end
  end

  assign window_ready = boundary && boundaries_seen[1];

  // Detect command toggles
  logic clear_seen;
  logic skip_seen;
  logic clear_event;
  logic skip_event;

  // These copies have no reset because they must follow the register side through a core reset.
  always_ff @(posedge clk) begin
    clear_seen <= clear_toggle;
    skip_seen <= skip_toggle;
  end

  assign clear_event = clear_toggle != clear_seen && axil_rst_n;
  assign skip_event = skip_toggle != skip_seen && axil_rst_n;

  // Decode pass and port ownership
  logic [2:0] max_passes;
  logic       sent_in_pass;
  logic       last_pass;

  assign last_pass = pass == max_passes;
  assign busy = state != IDLE;
  assign scan_valid = state == SCAN;
  assign bank_to_fit = state == FIT_WAIT || state == FRAME_WAIT || state == REGEN_WAIT;

  // Run windows and passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      abort <= 1'b0;
      window_start <= 1'b0;
      threshold <= '0;
      metric_shift <= '0;
      max_passes <= '0;
      channel <= 1'b0;
      slot <= '0;
      pass <= '0;
      sent_in_pass <= 1'b0;
      pick_start <= 1'b0;
      fit_start <= 1'b0;
      regen_start <= 1'b0;
      done_events <= '0;
      abandon_events <= '0;
    end else begin
      abort <= 1'b0;
      window_start <= 1'b0;
      pick_start <= 1'b0;
      fit_start <= 1'b0;
      regen_start <= 1'b0;
      if (window_ready) begin
        window_start <= 1'b1;
        threshold <= ctrl_threshold;
        metric_shift <= ctrl_metric_shift;
        max_passes <= (ctrl_max_passes == 3'd0 || ctrl_max_passes > 3'd5) ? 3'd5 : ctrl_max_passes;
        sent_in_pass <= 1'b0;
        if (state != IDLE) begin
          abort <= 1'b1;
          abandon_events <= abandon_events + 2'd1;
        end
        if (ctrl_enable) begin
          state <= SETTLE;
          slot <= write_index[11:10] + 2'd1;
          channel <= 1'b0;
          pass <= 3'd1;
        end else begin
          state <= IDLE;
          slot <= '0;
          channel <= 1'b0;
          pass <= '0;
        end
      end else if (skip_event && state != IDLE) begin
        abort <= 1'b1;
        abandon_events <= abandon_events + 2'd1;
        state <= IDLE;
        slot <= '0;
        channel <= 1'b0;
        pass <= '0;
      end else begin
        case (state)
          // Give the units their abort cycle before the first command
          SETTLE: begin
            state <= SCAN;
          end
          SCAN: begin
            if (scan_ready) begin
              state <= SCAN_WAIT;
            end
          end
          SCAN_WAIT: begin
            if (scan_done) begin
              pick_start <= 1'b1;
              state <= PICK_WAIT;
            end
          end
          PICK_WAIT: begin
            if (pick_done) begin
              fit_start <= 1'b1;
              state <= FIT_WAIT;
            end
          end
          FIT_WAIT: begin
            if (fit_empty) begin
              sent_in_pass <= 1'b0;
              if (sent_in_pass && !last_pass) begin
                pass <= pass + 3'd1;
                state <= SCAN;
              end else if (!channel) begin
                channel <= 1'b1;
                pass <= 3'd1;
                state <= SCAN;
              end else begin
                done_events <= done_events + 2'd1;
                slot <= '0;
                channel <= 1'b0;
                pass <= '0;
                state <= IDLE;
              end
            end else if (par_valid) begin
              state <= FRAME_WAIT;
            end
          end
          FRAME_WAIT: begin
            if (frame_done) begin
              if (frame_new) begin
                sent_in_pass <= 1'b1;
              end
              if (frame_ok) begin
                regen_start <= 1'b1;
                state <= REGEN_WAIT;
              end else begin
                fit_start <= 1'b1;
                state <= FIT_WAIT;
              end
            end
          end
          REGEN_WAIT: begin
            if (regen_done) begin
              fit_start <= 1'b1;
              state <= FIT_WAIT;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Count events for the registers
  // A message finished after an abort still counts as sent, although it is no frame result.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_events <= '0;
      failure_events <= '0;
      repeat_events <= '0;
      candidates_total <= '0;
    end else begin
      if (frame_sent) begin
        sent_events <= sent_events + 2'd1;
      end
      if (frame_done && !frame_ok) begin
        failure_events <= failure_events + 2'd1;
      end
      if (frame_done && frame_ok && !frame_new) begin
        repeat_events <= repeat_events + 2'd1;
      end
      if (pick_done && state == PICK_WAIT) begin
        candidates_total <= candidates_total + {1'b0, candidate_count};
      end
    end
  end

  // Time scans from the first metric write to the 1,025th
  logic [10:0] scan_writes;
  logic [23:0] scan_timer;
  logic        scan_timing;
  logic        scan_finished;

  assign scan_timing = scan_writes != 11'd0 && scan_writes != 11'd1025;
  assign scan_finished = metric_write && scan_writes == 11'd1024;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_writes <= '0;
      scan_timer <= '0;
    end else begin
      if (abort || (scan_valid && scan_ready)) begin
        scan_writes <= '0;
      end else if (metric_write && scan_writes != 11'd1025) begin
        scan_writes <= scan_writes + 11'd1;
      end
      if (metric_write && scan_writes == 11'd0) begin
        scan_timer <= 24'd1;
      end else if (scan_timing && scan_timer != 24'hFFFFFF) begin
        scan_timer <= scan_timer + 24'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_cycles <= '0;
    end else if (clear_event || !axil_rst_n) begin
      scan_cycles <= '0;
    end else if (scan_finished && scan_timer > scan_cycles) begin
      scan_cycles <= scan_timer;
    end
  end

endmodule
