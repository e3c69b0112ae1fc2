// Correlator bank: partial sums, FFT and bin search
module golconda_correlator
  import golconda_pkg::*;
#(
  localparam int LANES = 2 * FFT_BRANCHES,
  localparam int LANE_BITS = (LANES >= 8) ? 3 : (LANES >= 4) ? 2 : 1,
  localparam int SERIAL_BITS = 5 - LANE_BITS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic abort,

  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic cmd_channel,
  input  logic [1:0] cmd_slot,
  input  logic [OFFSET_W-1:0] cmd_offset,
  input  logic [11:0] cmd_count,
  input  logic cmd_rescore,
  input  logic [BIN_W-1:0] cmd_bin,

  output logic cor_req,
  output logic cor_channel,
  output logic [RING_WORD_W-1:0] cor_word,
  input  logic cor_ready,
  input  logic cor_rvalid,
  input  logic [63:0] cor_rdata,

  input  logic [4:0] metric_shift,
  output logic metric_write,
  output logic scan_done,
  output logic [SUM_W-1:0] window_sum,
  output logic res_valid,
  output logic [OFFSET_W-1:0] res_offset,
  output logic [BIN_W-1:0] res_bin,
  output logic signed [FFT_W-1:0] res_i,
  output logic signed [FFT_W-1:0] res_q,
  output logic [POWER_W-1:0] res_power,
  input  logic mr_req,
  input  logic mr_channel,
  input  logic [8:0] mr_addr,
  output logic mr_ready,
  output logic mr_rvalid,
  output logic [63:0] mr_rdata,
  output logic busy
);

  logic command_start;
  logic bank_done;
  logic data_clk;

  assign cmd_ready = !busy;
  assign command_start = cmd_valid && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      busy <= 1'b0;
    end else if (command_start) begin
      busy <= 1'b1;
    end else if (bank_done) begin
      busy <= 1'b0;
    end
  end

  // stop the datapath clock while idle
  golconda_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (busy || cmd_valid),
    .test_enable(test_enable),
    .gated_clk  (data_clk)
  );

  // word requests, 33 per offset
  logic load_ready;
  logic load_claim;
  logic issuing;
  logic [5:0] word_count;
  logic [11:0] offsets_left;
  logic [RING_INDEX_W-1:0] next_sample;
  logic [1:0] issue_lane;
  logic request_accept;
  logic last_word;

  assign cor_req = issuing;
  assign request_accept = issuing && cor_ready;
  assign last_word = word_count == 6'd32;
  assign load_claim = busy && offsets_left != 12'd0 && load_ready && (!issuing || (request_accept && last_word));

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      issuing <= 1'b0;
      offsets_left <= '0;
      word_count <= '0;
    end else begin
      if (command_start) begin
        offsets_left <= cmd_count;
      end
      if (load_claim) begin
        issuing <= 1'b1;
        word_count <= '0;
        offsets_left <= offsets_left - 12'd1;
      end else if (request_accept) begin
        word_count <= word_count + 6'd1;
        if (last_word) begin
          issuing <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_start) begin
      cor_channel <= cmd_channel;
      next_sample <= {cmd_slot, 10'd0} + RING_INDEX_W'(cmd_offset);
    end
    if (load_claim) begin
      cor_word <= next_sample[RING_INDEX_W-1:2];
      issue_lane <= next_sample[1:0];
      next_sample <= next_sample + RING_INDEX_W'(1);
    end else if (request_accept) begin
      cor_word <= cor_word + RING_WORD_W'(1);
    end
  end

  // track accepted reads to their data
  logic [SLOT_READ_LATENCY:0] pending;
  logic [SLOT_READ_LATENCY:0] pending_first;
  logic [1:0] pending_lane [SLOT_READ_LATENCY+1];
  logic take;
  logic take_first;
  logic [1:0] take_lane;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      pending <= '0;
    end else begin
      pending <= {pending[SLOT_READ_LATENCY-1:0], request_accept};
    end
  end

  always_ff @(posedge clk) begin
    pending_first <= {pending_first[SLOT_READ_LATENCY-1:0], word_count == 6'd0};
    pending_lane[0] <= issue_lane;
    for (int index = 1; index <= SLOT_READ_LATENCY; index++) begin
      pending_lane[index] <= pending_lane[index-1];
    end
  end

  assign take = pending[SLOT_READ_LATENCY] && cor_rvalid;
  assign take_first = pending_first[SLOT_READ_LATENCY];
  assign take_lane = pending_lane[SLOT_READ_LATENCY];

  // align four samples across two words
  logic [63:0] held_word;
  logic [127:0] joined;
  logic [4:0] sum_index;
  logic align_valid;
  logic [63:0] aligned;
  logic [31:0] reference;
  logic [31:0] reference_samples;

  assign joined = {cor_rdata, held_word};

  golconda_bank_reference u_reference (
    .index  (sum_index),
    .samples(reference_samples)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      align_valid <= 1'b0;
      sum_index <= '0;
    end else begin
      align_valid <= take && !take_first;
      if (take) begin
        sum_index <= take_first ? 5'd0 : sum_index + 5'd1;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (take) begin
      held_word <= cor_rdata;
      aligned <= joined[16*take_lane +: 64];
      reference <= reference_samples;
    end
  end

  // four complex products
  logic product_valid;
  logic signed [11:0] product_re [4];
  logic signed [11:0] product_im [4];
  logic sum_valid;
  logic signed [PSUM_W-1:0] sum_re;
  logic signed [PSUM_W-1:0] sum_im;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      product_valid <= align_valid;
      sum_valid <= product_valid;
    end
  end

  logic signed [11:0] term_ii [4];
  logic signed [11:0] term_qq [4];
  logic signed [11:0] term_qi [4];
  logic signed [11:0] term_iq [4];

  always_comb begin
    for (int sample = 0; sample < 4; sample++) begin
      term_ii[sample] = signed'(aligned[16*sample +: 8]) * signed'(reference[8*sample +: 4]);
      term_qq[sample] = signed'(aligned[16*sample+8 +: 8]) * signed'(reference[8*sample+4 +: 4]);
      term_qi[sample] = signed'(aligned[16*sample+8 +: 8]) * signed'(reference[8*sample +: 4]);
      term_iq[sample] = signed'(aligned[16*sample +: 8]) * signed'(reference[8*sample+4 +: 4]);
    end
  end

  always_ff @(posedge data_clk) begin
    for (int sample = 0; sample < 4; sample++) begin
      product_re[sample] <= term_ii[sample] + term_qq[sample];
      product_im[sample] <= term_qi[sample] - term_iq[sample];
    end
  end

  always_ff @(posedge data_clk) begin
    sum_re <= PSUM_W'(product_re[0]) + PSUM_W'(product_re[1]) + PSUM_W'(product_re[2]) + PSUM_W'(product_re[3]);
    sum_im <= PSUM_W'(product_im[0]) + PSUM_W'(product_im[1]) + PSUM_W'(product_im[2]) + PSUM_W'(product_im[3]);
  end

  // transform
  logic fft_valid;
  logic fft_first;
  logic fft_last;
  logic fft_idle;
  logic [SERIAL_BITS-1:0] fft_time;
  logic [LANES-1:0][FFT_W-1:0] fft_re;
  logic [LANES-1:0][FFT_W-1:0] fft_im;

  golconda_fft u_fft (
    .clk       (clk),
    .rst_n     (rst_n),
    .data_clk  (data_clk),
    .test_enable(test_enable),
    .abort     (abort),
    .load_ready(load_ready),
    .load_claim(load_claim),
    .load_valid(sum_valid),
    .load_re   (sum_re),
    .load_im   (sum_im),
    .out_valid (fft_valid),
    .out_first (fft_first),
    .out_last  (fft_last),
    .out_time  (fft_time),
    .out_re    (fft_re),
    .out_im    (fft_im),
    .idle      (fft_idle)
  );

  golconda_bin_max u_bin_max (
    .clk          (clk),
    .rst_n        (rst_n),
    .data_clk     (data_clk),
    .abort        (abort),
    .command_start(command_start),
    .cmd_channel  (cmd_channel),
    .cmd_offset   (cmd_offset),
    .cmd_count    (cmd_count),
    .cmd_rescore  (cmd_rescore),
    .cmd_bin      (cmd_bin),
    .metric_shift (metric_shift),
    .done         (bank_done),
    .fft_valid    (fft_valid),
    .fft_first    (fft_first),
    .fft_last     (fft_last),
    .fft_time     (fft_time),
    .fft_re       (fft_re),
    .fft_im       (fft_im),
    .metric_write (metric_write),
    .scan_done    (scan_done),
    .window_sum   (window_sum),
    .res_valid    (res_valid),
    .res_offset   (res_offset),
    .res_bin      (res_bin),
    .res_i        (res_i),
    .res_q        (res_q),
    .res_power    (res_power),
    .mr_req       (mr_req),
    .mr_channel   (mr_channel),
    .mr_addr      (mr_addr),
    .mr_ready     (mr_ready),
    .mr_rvalid    (mr_rvalid),
    .mr_rdata     (mr_rdata)
  );

  // a command scores 1 to 2,048 offsets
  always_ff @(posedge clk) begin
    if (rst_n && command_start) begin
      assert (cmd_count != 12'd0 && cmd_count <= 12'(WINDOW_OFFSETS));
    end
  end

  // the transform pipeline is empty once the command is done
  always_ff @(posedge clk) begin
    if (rst_n && bank_done) begin
      assert (fft_idle);
    end
  end

endmodule
