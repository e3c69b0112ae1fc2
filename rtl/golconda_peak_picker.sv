// Peak picker and candidate table
module golconda_peak_picker
  import golconda_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic abort,

  input  logic start,
  input  logic channel,
  input  logic [SUM_W-1:0] window_sum,
  input  logic [7:0] threshold,
  output logic done,
  output logic [6:0] candidate_count,

  output logic mr_req,
  output logic mr_channel,
  output logic [8:0] mr_addr,
  input  logic mr_ready,
  input  logic mr_rvalid,
  input  logic [63:0] mr_rdata,

  input  logic cand_req,
  output logic cand_valid,
  output logic cand_found,
  output logic [OFFSET_W-1:0] cand_offset,
  output logic [BIN_W-1:0] cand_bin,
  output logic [METRIC_W-1:0] cand_metric
);

  localparam int PRODUCT_W = SUM_W + 8;
  localparam int TABLE_ENTRIES = 64;

  typedef enum logic [3:0] {
    IDLE,
    CLEAR,
    FETCH,
    FETCH_WAIT,
    LANES,
    BIN_FETCH,
    BIN_WAIT,
    INSERT,
    TABLE_SCAN,
    TAKE,
    REPLY
  } state_t;

  state_t state;
  logic data_clk;
  logic cand_pending;
  logic finishing;
  logic find_strongest;

  // stop the datapath clock while idle
  golconda_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (state != IDLE || start || cand_req || cand_pending),
    .test_enable(test_enable),
    .gated_clk  (data_clk)
  );

  // candidate table port registers
  logic table_enable;
  logic table_write;
  logic [5:0] table_address;
  logic [63:0] table_data;
  logic [63:0] table_out;
  logic table_read;
  logic [5:0] table_read_index;
  logic [28:0] table_word;
  logic table_word_valid;
  logic [5:0] table_word_index;

  golconda_sram_64x64 u_candidates (
    .clk       (clk),
    .enable    (table_enable),
    .write     (table_write),
    .address   (table_address),
    .write_data(table_data),
    .read_data (table_out)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      table_read <= 1'b0;
      table_word_valid <= 1'b0;
    end else begin
      table_read <= table_enable && !table_write;
      table_word_valid <= table_read;
    end
  end

  // capture read data next to the macro
  always_ff @(posedge data_clk) begin
    table_read_index <= table_address;
    table_word_index <= table_read_index;
    if (table_read) begin
      table_word <= table_out[28:0];
    end
  end

  // threshold product by shift and add while the table clears
  logic [PRODUCT_W-1:0] limit;
  logic [PRODUCT_W-1:0] addend;
  logic [7:0] multiplier;

  always_ff @(posedge data_clk) begin
    if (start) begin
      limit <= '0;
      addend <= PRODUCT_W'(window_sum);
      multiplier <= threshold;
    end else if (state == CLEAR) begin
      if (multiplier[0]) begin
        limit <= limit + addend;
      end
      addend <= addend << 1;
      multiplier <= multiplier >> 1;
    end
  end

  // metric words and run tracking
  logic scan_channel;
  logic [8:0] word_address;
  logic [2:0] lane;
  logic [63:0] metric_word;
  logic [OFFSET_W-1:0] offset;
  logic [METRIC_W-1:0] metric;
  logic [OFFSET_W-1:0] run_start;
  logic [METRIC_W-1:0] run_metric;
  logic left_lower;
  logic examining;
  logic run_ends;
  logic [OFFSET_W:0] centre_sum;
  logic [OFFSET_W-1:0] peak_offset;
  logic peak;
  logic qualifies;
  logic [6:0] count;
  logic [5:0] weakest_index;
  logic [METRIC_W-1:0] weakest_metric;
  logic [OFFSET_W-1:0] candidate_offset;
  logic [METRIC_W-1:0] candidate_metric;
  logic [BIN_W-1:0] candidate_bin;

  assign offset = {word_address, lane[1:0]};
  assign metric = metric_word[16*lane[1:0] +: METRIC_W];
  assign examining = lane != 3'd4;
  assign run_ends = finishing || (examining && offset != '0 && metric != run_metric);
  assign centre_sum = finishing ? {1'b0, run_start} + (OFFSET_W + 1)'(WINDOW_OFFSETS - 1)
                                : {1'b0, run_start} + {1'b0, offset} - (OFFSET_W + 1)'(1);
  assign peak_offset = centre_sum[OFFSET_W:1];
  assign peak = run_ends && left_lower && (finishing || metric < run_metric);
  assign qualifies = peak && run_metric != '0 && PRODUCT_W'({run_metric, 15'd0}) >= limit
                     && (count != 7'(TABLE_ENTRIES) || run_metric > weakest_metric);

  assign mr_req = state == FETCH || state == BIN_FETCH;
  assign mr_channel = scan_channel;
  assign mr_addr = state == BIN_FETCH ? candidate_offset[OFFSET_W-1:2] : word_address;
  assign candidate_count = count;

  // table scan for the weakest or the strongest entry
  logic [5:0] scan_index;
  logic scan_issue;
  logic chosen_valid;
  logic [5:0] chosen_index;
  logic [OFFSET_W-1:0] chosen_offset;
  logic [BIN_W-1:0] chosen_bin;
  logic [METRIC_W-1:0] chosen_metric;
  logic [OFFSET_W-1:0] entry_offset;
  logic [BIN_W-1:0] entry_bin;
  logic [METRIC_W-1:0] entry_metric;
  logic entry_taken;
  logic entry_valid;
  logic entry_wins;

  assign entry_offset = table_word[10:0];
  assign entry_bin = table_word[15:11];
  assign entry_metric = table_word[26:16];
  assign entry_taken = table_word[27];
  assign entry_valid = table_word[28];
  assign entry_wins = find_strongest
    ? entry_valid && !entry_taken
      && (!chosen_valid || entry_metric > chosen_metric || (entry_metric == chosen_metric && entry_offset < chosen_offset))
    : !chosen_valid || entry_metric < chosen_metric || (entry_metric == chosen_metric && entry_offset > chosen_offset);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= IDLE;
      done <= 1'b0;
      cand_valid <= 1'b0;
      cand_pending <= 1'b0;
      count <= '0;
      table_enable <= 1'b0;
      table_write <= 1'b0;
    end else begin
      done <= 1'b0;
      cand_valid <= 1'b0;
      table_enable <= 1'b0;
      table_write <= 1'b0;
      if (cand_req) begin
        cand_pending <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= CLEAR;
            count <= '0;
          end else if (cand_pending) begin
            state <= TABLE_SCAN;
            cand_pending <= 1'b0;
          end
        end

        CLEAR: begin
          table_enable <= 1'b1;
          table_write <= 1'b1;
          if (scan_index == 6'd63) begin
            state <= FETCH;
          end
        end

        FETCH: begin
          if (mr_ready) begin
            state <= FETCH_WAIT;
          end
        end

        FETCH_WAIT: begin
          if (mr_rvalid) begin
            state <= LANES;
          end
        end

        LANES: begin
          if (qualifies) begin
            state <= BIN_FETCH;
          end else if (finishing) begin
            state <= IDLE;
            done <= 1'b1;
          end else if (lane == 3'd4) begin
            state <= FETCH;
          end
        end

        BIN_FETCH: begin
          if (mr_ready) begin
            state <= BIN_WAIT;
          end
        end

        BIN_WAIT: begin
          if (mr_rvalid) begin
            state <= INSERT;
          end
        end

        INSERT: begin
          table_enable <= 1'b1;
          table_write <= 1'b1;
          if (count == 7'(TABLE_ENTRIES)) begin
            state <= TABLE_SCAN;
          end else begin
            state <= LANES;
            count <= count + 7'd1;
          end
        end

        TABLE_SCAN: begin
          table_enable <= scan_issue;
          if (table_word_valid && table_word_index == 6'd63) begin
            state <= find_strongest ? TAKE : LANES;
          end
        end

        TAKE: begin
          table_enable <= chosen_valid;
          table_write <= 1'b1;
          state <= REPLY;
        end

        REPLY: begin
          cand_valid <= 1'b1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // datapath
  always_ff @(posedge data_clk) begin
    case (state)
      IDLE: begin
        scan_index <= '0;
        scan_issue <= 1'b1;
        chosen_valid <= 1'b0;
        find_strongest <= 1'b1;
        if (start) begin
          scan_channel <= channel;
          word_address <= '0;
          finishing <= 1'b0;
          find_strongest <= 1'b0;
        end
      end

      CLEAR: begin
        table_address <= scan_index;
        table_data <= '0;
        scan_index <= scan_index + 6'd1;
      end

      FETCH_WAIT: begin
        metric_word <= mr_rdata;
        lane <= 3'd0;
      end

      LANES: begin
        if (finishing) begin
          left_lower <= 1'b0;
        end else if (!examining) begin
          word_address <= word_address + 9'd1;
        end else begin
          // follow the run of equal metrics
          if (offset == '0) begin
            left_lower <= 1'b1;
          end else if (metric != run_metric) begin
            left_lower <= run_metric < metric;
          end
          if (offset == '0 || metric != run_metric) begin
            run_start <= offset;
            run_metric <= metric;
          end
          lane <= lane + 3'd1;
          finishing <= offset == OFFSET_W'(WINDOW_OFFSETS - 1);
        end
        candidate_offset <= peak_offset;
        candidate_metric <= run_metric;
        scan_index <= '0;
        scan_issue <= 1'b1;
        chosen_valid <= 1'b0;
      end

      BIN_WAIT: begin
        candidate_bin <= mr_rdata[16*candidate_offset[1:0]+METRIC_W +: BIN_W];
      end

      INSERT: begin
        table_address <= count == 7'(TABLE_ENTRIES) ? weakest_index : count[5:0];
        table_data <= {35'd0, 1'b1, 1'b0, candidate_metric, candidate_bin, candidate_offset};
        if (count == 7'd0 || candidate_metric <= weakest_metric) begin
          weakest_index <= count[5:0];
          weakest_metric <= candidate_metric;
        end
      end

      TABLE_SCAN: begin
        table_address <= scan_index;
        scan_index <= scan_index + 6'd1;
        if (scan_index == 6'd63) begin
          scan_issue <= 1'b0;
        end
        if (table_word_valid && entry_wins) begin
          chosen_valid <= 1'b1;
          chosen_index <= table_word_index;
          chosen_offset <= entry_offset;
          chosen_bin <= entry_bin;
          chosen_metric <= entry_metric;
        end
        if (table_word_valid && table_word_index == 6'd63 && !find_strongest) begin
          weakest_index <= entry_wins ? table_word_index : chosen_index;
          weakest_metric <= entry_wins ? entry_metric : chosen_metric;
        end
      end

      TAKE: begin
        table_address <= chosen_index;
        table_data <= {35'd0, 1'b1, 1'b1, chosen_metric, chosen_bin, chosen_offset};
        cand_found <= chosen_valid;
        cand_offset <= chosen_offset;
        cand_bin <= chosen_bin;
        cand_metric <= chosen_metric;
      end

      default: ;
    endcase
  end

endmodule
