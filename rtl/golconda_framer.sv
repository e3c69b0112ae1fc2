// Framer
module golconda_framer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               abort,
  input  logic               start,
  input  logic               channel,
  input  logic [2:0]         pass,
  input  logic [11:0]        ring_start,
  input  logic [10:0]        metric,
  input  logic signed [15:0] freq,
  input  logic               window_start,
  input  logic               lvl_valid,
  input  logic               lvl_value,
  input  logic               lvl_last,
  output logic               frame_done,
  output logic               frame_ok,
  output logic               frame_new,
  output logic               frame_sent,
  output logic [255:0]       frame_levels,
  output logic [8:0]         frame_length,
  output logic               msg_valid,
  input  logic               msg_ready,
  output logic [31:0]        msg_data,
  output logic               msg_last,
  input  logic [5:0]         msg_free
);

  localparam int ENTRIES = 32;
  localparam logic [15:0] CRC_RESIDUE = 16'hF0B8;
  localparam logic [15:0] CRC_POLY = 16'h8408;

  typedef enum logic [2:0] {
    IDLE,
    LEVELS,
    CHECK,
    SEARCH,
    ROOM,
    HEADER,
    WALK,
    FINISH
  } state_t;

  state_t state;

  // burst fields
  logic        burst_channel;
  logic [2:0]  burst_pass;
  logic [11:0] burst_start;
  logic [7:0]  burst_metric;
  logic [15:0] burst_freq;

  // decoding
  logic [8:0]  level_count;
  logic        previous_level;
  logic        flag_ok;
  logic [2:0]  ones;
  logic        ended;
  logic        stuff_error;
  logic [5:0]  delay_line;
  logic [2:0]  delay_count;
  logic [7:0]  commit_count;
  logic [15:0] crc;
  logic [15:0] fcs;

  // sent list, oldest entry at 0
  logic [1:0]  list_state [ENTRIES];
  logic        list_channel [ENTRIES];
  logic [15:0] list_crc [ENTRIES];
  logic [11:0] list_start [ENTRIES];
  logic [4:0]  search_count;
  logic        repeat_found;

  // message
  logic [4:0]  payload_bytes;
  logic [3:0]  word_total;
  logic        word_index;
  logic        finish_aborted;
  logic        sending;

  // payload walk
  logic [31:0] payload_word;
  logic [7:0]  payload_left;
  logic [4:0]  word_fill;
  logic        payload_last;
  logic        walk_go;
  logic        walk_level;
  logic        walk_bit;
  logic        walk_push;
  logic        walk_shift;
  logic        walk_finished;

  // per-level decoding
  logic        bit_value;
  logic        in_flag;
  logic        flag_expected;
  logic        in_data;
  logic        push;
  logic        pushed_bit;
  logic        commit;
  logic        committed_bit;
  logic        crc_feedback;
  logic [15:0] crc_next;

  assign bit_value = (lvl_value == previous_level);
  assign in_flag = (level_count[8:3] == 6'd3);
  assign flag_expected = (level_count[2:0] != 3'd0) & (level_count[2:0] != 3'd7);
  assign in_data = (level_count[8:5] != 4'd0) & ~ended & ~stuff_error;

  // keep up to five ones in a row and drop the zero after five
  assign push = in_data & (ones < 3'd5);
  assign pushed_bit = bit_value;
  assign commit = lvl_valid & push & (delay_count == 3'd6);
  assign committed_bit = delay_line[0];
  assign crc_feedback = crc[0] ^ committed_bit;
  assign crc_next = {1'b0, crc[15:1]} ^ (crc_feedback ? CRC_POLY : 16'd0);

  // frame checks
  logic length_ok;
  logic frame_pass;
  assign length_ok = (commit_count >= 8'd16) & (commit_count[2:0] == 3'd0);
  assign frame_pass = flag_ok & ended & ~stuff_error & length_ok & (crc == CRC_RESIDUE);

  // sent list compare at the head
  logic [11:0] distance;
  logic        head_match;
  assign distance = list_start[0] - burst_start + 12'd2;
  assign head_match = (list_state[0] != 2'd0) & (list_channel[0] == burst_channel) & (list_crc[0] == fcs) & (distance <= 12'd4);

  logic accept_start;
  assign sending = (state == HEADER) | (state == WALK) | (state == FINISH);
  assign accept_start = start & ~sending;

  // Walk the levels again to send the payload, rotating frame_levels once round so that it ends
  // as it was, instead of storing the payload. The frame passed, so no flag or error can occur
  // before the payload's last bit.
  assign walk_go = (state == WALK) & ~(msg_valid & ~msg_ready);
  assign walk_level = frame_levels[0];
  assign walk_bit = (walk_level == previous_level);
  assign walk_push = ~level_count[8] & (level_count[7:5] != 3'd0) & (payload_left != 8'd0) & (ones < 3'd5);
  assign walk_shift = walk_push | ((payload_left == 8'd0) & (word_fill != 5'd0));
  assign walk_finished = level_count[8] & (payload_left == 8'd0) & (word_fill == 5'd0) & ~msg_valid;

  // level intake and decoding
  always_ff @(posedge clk) begin
    if (accept_start) begin
      level_count <= '0;
      previous_level <= 1'b1;
      flag_ok <= 1'b1;
      ones <= '0;
      ended <= 1'b0;
      stuff_error <= 1'b0;
      delay_count <= '0;
      commit_count <= '0;
      crc <= 16'hFFFF;
      frame_length <= '0;
      burst_channel <= channel;
      burst_pass <= pass;
      burst_start <= ring_start;
      burst_metric <= metric[10:3];
      burst_freq <= freq;
    end else if (state == LEVELS && lvl_valid) begin
      level_count <= level_count + 9'd1;
      previous_level <= lvl_value;
      frame_levels <= {lvl_value, frame_levels[255:1]};

      // check the start flag
      if (in_flag && bit_value != flag_expected) begin
        flag_ok <= 1'b0;
      end

      // count ones, find the end flag
      if (in_data) begin
        if (bit_value) begin
          ones <= ones + 3'd1;
          if (ones == 3'd6) begin
            stuff_error <= 1'b1;
          end
        end else begin
          ones <= '0;
          if (ones == 3'd6) begin
            ended <= 1'b1;
            frame_length <= level_count + 9'd1;
          end
        end
      end

      // delay by six bits so that the end flag's first six never reach the CRC
      if (push) begin
        delay_line <= {pushed_bit, delay_line[5:1]};
        if (delay_count != 3'd6) begin
          delay_count <= delay_count + 3'd1;
        end
      end

      // CRC and FCS
      if (commit) begin
        crc <= crc_next;
        fcs <= {committed_bit, fcs[15:1]};
        commit_count <= commit_count + 8'd1;
      end
    end else if (state == HEADER) begin
      level_count <= '0;
      previous_level <= 1'b1;
      ones <= '0;
      word_fill <= '0;
      payload_left <= {payload_bytes, 3'd0};
    end else if (walk_go) begin
      if (!level_count[8]) begin
        level_count <= level_count + 9'd1;
        previous_level <= walk_level;
        frame_levels <= {walk_level, frame_levels[255:1]};
        if (level_count[7:5] != 3'd0 && payload_left != 8'd0) begin
          ones <= walk_bit ? ones + 3'd1 : 3'd0;
        end
      end

      // pack payload bits, first in bit 0, and pad the last word with zeros
      if (walk_shift) begin
        payload_word <= {walk_push & walk_bit, payload_word[31:1]};
        word_fill <= word_fill + 5'd1;
        if (walk_push) begin
          payload_left <= payload_left - 8'd1;
        end
        payload_last <= (payload_left == {7'd0, walk_push});
      end
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      frame_done <= 1'b0;
      frame_ok <= 1'b0;
      frame_new <= 1'b0;
      frame_sent <= 1'b0;
      msg_valid <= 1'b0;
      search_count <= '0;
      repeat_found <= 1'b0;
      word_index <= '0;
      finish_aborted <= 1'b0;
    end else begin
      frame_done <= 1'b0;
      frame_sent <= state == FINISH;
      if (abort && !sending) begin
        state <= IDLE;
      end else if (accept_start) begin
        state <= LEVELS;
        frame_ok <= 1'b0;
        frame_new <= 1'b0;
        finish_aborted <= 1'b0;
      end else begin
        case (state)
          LEVELS: begin
            if (lvl_valid && lvl_last) begin
              state <= CHECK;
            end
          end
          CHECK: begin
            search_count <= '0;
            repeat_found <= 1'b0;
            if (frame_pass) begin
              state <= SEARCH;
            end else begin
              state <= IDLE;
              frame_done <= 1'b1;
            end
          end
          SEARCH: begin
            search_count <= search_count + 5'd1;
            if (head_match) begin
              repeat_found <= 1'b1;
            end
            if (search_count == 5'd31) begin
              if (repeat_found || head_match) begin
                state <= IDLE;
                frame_done <= 1'b1;
                frame_ok <= 1'b1;
              end else begin
                state <= ROOM;
              end
            end
          end
          ROOM: begin
            word_index <= 1'b0;
            if (msg_free >= {2'd0, word_total}) begin
              state <= HEADER;
              msg_valid <= 1'b1;
            end
          end
          HEADER: begin
            // A started message is always finished, also after abort, to keep the stream whole.
            if (abort) begin
              finish_aborted <= 1'b1;
            end
            if (msg_ready) begin
              word_index <= 1'b1;
              if (word_index) begin
                msg_valid <= 1'b0;
                state <= (payload_bytes == 5'd0) ? FINISH : WALK;
              end
            end
          end
          WALK: begin
            if (abort) begin
              finish_aborted <= 1'b1;
            end
            if (msg_valid && msg_ready) begin
              msg_valid <= 1'b0;
            end else if (walk_go && walk_shift && word_fill == 5'd31) begin
              msg_valid <= 1'b1;
            end
            if (walk_finished) begin
              state <= FINISH;
            end
          end
          FINISH: begin
            state <= IDLE;
            if (!abort && !finish_aborted) begin
              frame_done <= 1'b1;
              frame_ok <= 1'b1;
              frame_new <= 1'b1;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // message length
  assign payload_bytes = commit_count[7:3] - 5'd2;
  assign word_total = 4'd2 + 4'((payload_bytes + 5'd3) >> 2);

  // message words
  always_comb begin
    if (state == WALK) begin
      msg_data = payload_word;
      msg_last = payload_last;
    end else if (word_index) begin
      msg_data = {burst_freq, fcs};
      msg_last = (payload_bytes == 5'd0);
    end else begin
      msg_data = {burst_channel, burst_pass, burst_start, 3'd0, payload_bytes, burst_metric};
      msg_last = 1'b0;
    end
  end

  // rotate the sent list while searching, append at the tail when sending
  logic rotate;
  logic append;
  assign rotate = (state == SEARCH);
  assign append = (state == FINISH);

  logic [1:0] list_source [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES - 1; i++) begin
      list_source[i] = (rotate || append) ? list_state[i + 1] : list_state[i];
    end
    list_source[ENTRIES - 1] = append ? 2'd1 : rotate ? list_state[0] : list_state[ENTRIES - 1];
  end

  // age by one window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        list_state[i] <= 2'd0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        list_state[i] <= window_start ? {list_source[i][0], 1'b0} : list_source[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rotate || append) begin
      for (int i = 0; i < ENTRIES - 1; i++) begin
        list_channel[i] <= list_channel[i + 1];
        list_crc[i] <= list_crc[i + 1];
        list_start[i] <= list_start[i + 1];
      end
      list_channel[ENTRIES - 1] <= append ? burst_channel : list_channel[0];
      list_crc[ENTRIES - 1] <= append ? fcs : list_crc[0];
      list_start[ENTRIES - 1] <= append ? burst_start : list_start[0];
    end
  end

endmodule
