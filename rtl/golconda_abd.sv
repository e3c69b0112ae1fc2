// Golconda-ABD top level
module golconda_abd
  import golconda_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        smp_valid,
  input  logic [7:0]  smp_ch0_i,
  input  logic [7:0]  smp_ch0_q,
  input  logic [7:0]  smp_ch1_i,
  input  logic [7:0]  smp_ch1_q,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready
);

  // Tie off scan, stitched after synthesis
  assign scan_out = '0;

  // Synchronize resets
  logic core_rst_n;
  logic regs_rst_n;

  golconda_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_pin_n(rst_n),
    .test_mode  (test_mode),
    .reset_n    (core_rst_n)
  );

  golconda_reset_sync u_axil_reset_sync (
    .clk        (axil_clk),
    .reset_pin_n(axil_rst_n),
    .test_mode  (test_mode),
    .reset_n    (regs_rst_n)
  );

  // Sequencer outputs
  logic        abort;
  logic        window_start;
  logic [7:0]  threshold;
  logic [4:0]  metric_shift;
  logic        channel;
  logic [1:0]  slot;
  logic [2:0]  pass;
  logic        scan_valid;
  logic        scan_ready;
  logic        bank_to_fit;
  logic        pick_start;
  logic        fit_start;
  logic        regen_start;

  // Register crossing
  logic        ctrl_enable;
  logic [2:0]  ctrl_max_passes;
  logic [7:0]  ctrl_threshold;
  logic [4:0]  ctrl_metric_shift;
  logic        clear_toggle;
  logic        skip_toggle;
  logic        busy;
  logic [1:0]  done_events;
  logic [1:0]  abandon_events;
  logic [1:0]  sent_events;
  logic [1:0]  failure_events;
  logic [1:0]  repeat_events;
  logic [7:0]  candidates_total;
  logic [23:0] scan_cycles;

  // Slot buffer clients
  logic [11:0] write_index;
  logic        write_strobe;
  logic        cor_req;
  logic        cor_channel;
  logic [9:0]  cor_word;
  logic        cor_ready;
  logic        cor_rvalid;
  logic [63:0] cor_rdata;
  logic        dem_req;
  logic        dem_channel;
  logic [9:0]  dem_word;
  logic        dem_ready;
  logic        dem_rvalid;
  logic [63:0] dem_rdata;
  logic        rgn_req;
  logic        rgn_channel;
  logic        rgn_write;
  logic [9:0]  rgn_word;
  logic [63:0] rgn_wdata;
  logic        rgn_ready;
  logic        rgn_rvalid;
  logic [63:0] rgn_rdata;

  golconda_slot_buffer u_slot_buffer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .smp_valid   (smp_valid),
    .smp_ch0_i   (smp_ch0_i),
    .smp_ch0_q   (smp_ch0_q),
    .smp_ch1_i   (smp_ch1_i),
    .smp_ch1_q   (smp_ch1_q),
    .write_index (write_index),
    .write_strobe(write_strobe),
    .cor_req     (cor_req),
    .cor_channel (cor_channel),
    .cor_word    (cor_word),
    .cor_ready   (cor_ready),
    .cor_rvalid  (cor_rvalid),
    .cor_rdata   (cor_rdata),
    .dem_req     (dem_req),
    .dem_channel (dem_channel),
    .dem_word    (dem_word),
    .dem_ready   (dem_ready),
    .dem_rvalid  (dem_rvalid),
    .dem_rdata   (dem_rdata),
    .rgn_req     (rgn_req),
    .rgn_channel (rgn_channel),
    .rgn_write   (rgn_write),
    .rgn_word    (rgn_word),
    .rgn_wdata   (rgn_wdata),
    .rgn_ready   (rgn_ready),
    .rgn_rvalid  (rgn_rvalid),
    .rgn_rdata   (rgn_rdata)
  );

  // Share the bank's command port: the sequencer scans, the fit rescores
  logic                 cmd_valid;
  logic                 cmd_ready;
  logic [OFFSET_W-1:0]  cmd_offset;
  logic [11:0]          cmd_count;
  logic                 fcmd_valid;
  logic                 fcmd_ready;
  logic [OFFSET_W-1:0]  fcmd_offset;
  logic [11:0]          fcmd_count;
  logic [BIN_W-1:0]     fcmd_bin;

  assign cmd_valid = bank_to_fit ? fcmd_valid : scan_valid;
  assign cmd_offset = bank_to_fit ? fcmd_offset : '0;
  assign cmd_count = bank_to_fit ? fcmd_count : 12'(WINDOW_OFFSETS);
  assign fcmd_ready = bank_to_fit && cmd_ready;
  assign scan_ready = !bank_to_fit && cmd_ready;

  // Bank outputs
  logic                     metric_write;
  logic                     scan_done;
  logic [SUM_W-1:0]         window_sum;
  logic                     res_valid;
  logic [OFFSET_W-1:0]      res_offset;
  logic [BIN_W-1:0]         res_bin;
  logic signed [FFT_W-1:0]  res_i;
  logic signed [FFT_W-1:0]  res_q;
  logic [POWER_W-1:0]       res_power;
  logic                     mr_req;
  logic                     mr_channel;
  logic [8:0]               mr_addr;
  logic                     mr_ready;
  logic                     mr_rvalid;
  logic [63:0]              mr_rdata;

  golconda_correlator u_correlator (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .abort       (abort),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_channel (channel),
    .cmd_slot    (slot),
    .cmd_offset  (cmd_offset),
    .cmd_count   (cmd_count),
    .cmd_rescore (bank_to_fit),
    .cmd_bin     (fcmd_bin),
    .cor_req     (cor_req),
    .cor_channel (cor_channel),
    .cor_word    (cor_word),
    .cor_ready   (cor_ready),
    .cor_rvalid  (cor_rvalid),
    .cor_rdata   (cor_rdata),
    .metric_shift(metric_shift),
    .metric_write(metric_write),
    .scan_done   (scan_done),
    .window_sum  (window_sum),
    .res_valid   (res_valid),
    .res_offset  (res_offset),
    .res_bin     (res_bin),
    .res_i       (res_i),
    .res_q       (res_q),
    .res_power   (res_power),
    .mr_req      (mr_req),
    .mr_channel  (mr_channel),
    .mr_addr     (mr_addr),
    .mr_ready    (mr_ready),
    .mr_rvalid   (mr_rvalid),
    .mr_rdata    (mr_rdata),
    .busy        ()
  );

  // Peak picker
  logic                  pick_done;
  logic [6:0]            candidate_count;
  logic                  cand_req;
  logic                  cand_valid;
  logic                  cand_found;
  logic [OFFSET_W-1:0]   cand_offset;
  logic [BIN_W-1:0]      cand_bin;
  logic [METRIC_W-1:0]   cand_metric;

  golconda_peak_picker u_peak_picker (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .abort          (abort),
    .start          (pick_start),
    .channel        (channel),
    .window_sum     (window_sum),
    .threshold      (threshold),
    .done           (pick_done),
    .candidate_count(candidate_count),
    .mr_req         (mr_req),
    .mr_channel     (mr_channel),
    .mr_addr        (mr_addr),
    .mr_ready       (mr_ready),
    .mr_rvalid      (mr_rvalid),
    .mr_rdata       (mr_rdata),
    .cand_req       (cand_req),
    .cand_valid     (cand_valid),
    .cand_found     (cand_found),
    .cand_offset    (cand_offset),
    .cand_bin       (cand_bin),
    .cand_metric    (cand_metric)
  );

  // Fit
  logic                    fit_empty;
  logic                    par_valid;
  logic [OFFSET_W-1:0]     par_offset;
  logic [1:0]              par_frac;
  logic signed [PHASE_W-1:0] par_freq;
  logic [PHASE_W-1:0]      par_phase;
  logic [METRIC_W-1:0]     par_metric;

  golconda_fit u_fit (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_enable(scan_en),
    .abort      (abort),
    .start      (fit_start),
    .channel    (channel),
    .slot       (slot),
    .cand_req   (cand_req),
    .cand_valid (cand_valid),
    .cand_found (cand_found),
    .cand_offset(cand_offset),
    .cand_bin   (cand_bin),
    .cand_metric(cand_metric),
    .fcmd_valid (fcmd_valid),
    .fcmd_ready (fcmd_ready),
    .fcmd_offset(fcmd_offset),
    .fcmd_count (fcmd_count),
    .fcmd_bin   (fcmd_bin),
    .res_valid  (res_valid),
    .res_offset (res_offset),
    .res_bin    (res_bin),
    .res_i      (res_i),
    .res_q      (res_q),
    .res_power  (res_power),
    .empty      (fit_empty),
    .par_valid  (par_valid),
    .par_offset (par_offset),
    .par_frac   (par_frac),
    .par_freq   (par_freq),
    .par_phase  (par_phase),
    .par_metric (par_metric)
  );

  // Demodulator, with the Viterbi detector inside
  logic lvl_valid;
  logic lvl_value;
  logic lvl_last;

  golconda_demod u_demod (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_enable(scan_en),
    .abort      (abort),
    .start      (par_valid),
    .channel    (channel),
    .slot       (slot),
    .par_offset (par_offset),
    .par_frac   (par_frac),
    .par_freq   (par_freq),
    .par_phase  (par_phase),
    .dem_req    (dem_req),
    .dem_channel(dem_channel),
    .dem_word   (dem_word),
    .dem_ready  (dem_ready),
    .dem_rvalid (dem_rvalid),
    .dem_rdata  (dem_rdata),
    .lvl_valid  (lvl_valid),
    .lvl_value  (lvl_value),
    .lvl_last   (lvl_last)
  );

  // Framer and message output
  logic [11:0]  ring_start;
  logic         frame_done;
  logic         frame_ok;
  logic         frame_new;
  logic         frame_sent;
  logic [255:0] frame_levels;
  logic [8:0]   frame_length;
  logic         msg_valid;
  logic         msg_ready;
  logic [31:0]  msg_data;
  logic         msg_last;
  logic [5:0]   msg_free;

  assign ring_start = {slot, 10'd0} + {1'b0, par_offset};

  golconda_framer u_framer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .abort       (abort),
    .start       (par_valid),
    .channel     (channel),
    .pass        (pass),
    .ring_start  (ring_start),
    .metric      (par_metric),
    .freq        (par_freq),
    .window_start(window_start),
    .lvl_valid   (lvl_valid),
    .lvl_value   (lvl_value),
    .lvl_last    (lvl_last),
    .frame_done  (frame_done),
    .frame_ok    (frame_ok),
    .frame_new   (frame_new),
    .frame_sent  (frame_sent),
    .frame_levels(frame_levels),
    .frame_length(frame_length),
    .msg_valid   (msg_valid),
    .msg_ready   (msg_ready),
    .msg_data    (msg_data),
    .msg_last    (msg_last),
    .msg_free    (msg_free)
  );

  golconda_msg_out u_msg_out (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .msg_valid    (msg_valid),
    .msg_ready    (msg_ready),
    .msg_data     (msg_data),
    .msg_last     (msg_last),
    .msg_free     (msg_free),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

  // Regenerator
  logic regen_done;

  golconda_regen u_regen (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .abort       (abort),
    .start       (regen_start),
    .channel     (channel),
    .slot        (slot),
    .par_offset  (par_offset),
    .par_frac    (par_frac),
    .par_freq    (par_freq),
    .par_phase   (par_phase),
    .frame_levels(frame_levels),
    .frame_length(frame_length),
    .rgn_req     (rgn_req),
    .rgn_channel (rgn_channel),
    .rgn_write   (rgn_write),
    .rgn_word    (rgn_word),
    .rgn_wdata   (rgn_wdata),
    .rgn_ready   (rgn_ready),
    .rgn_rvalid  (rgn_rvalid),
    .rgn_rdata   (rgn_rdata),
    .done        (regen_done)
  );

  // Sequencer
  golconda_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .axil_rst_n       (regs_rst_n),
    .write_index      (write_index),
    .write_strobe     (write_strobe),
    .ctrl_enable      (ctrl_enable),
    .ctrl_max_passes  (ctrl_max_passes),
    .ctrl_threshold   (ctrl_threshold),
    .ctrl_metric_shift(ctrl_metric_shift),
    .clear_toggle     (clear_toggle),
    .skip_toggle      (skip_toggle),
    .abort            (abort),
    .window_start     (window_start),
    .threshold        (threshold),
    .metric_shift     (metric_shift),
    .channel          (channel),
    .slot             (slot),
    .pass             (pass),
    .scan_valid       (scan_valid),
    .scan_ready       (scan_ready),
    .bank_to_fit      (bank_to_fit),
    .metric_write     (metric_write),
    .scan_done        (scan_done),
    .pick_start       (pick_start),
    .pick_done        (pick_done),
    .candidate_count  (candidate_count),
    .fit_start        (fit_start),
    .fit_empty        (fit_empty),
    .par_valid        (par_valid),
    .frame_done       (frame_done),
    .frame_ok         (frame_ok),
    .frame_new        (frame_new),
    .frame_sent       (frame_sent),
    .regen_start      (regen_start),
    .regen_done       (regen_done),
    .busy             (busy),
    .done_events      (done_events),
    .abandon_events   (abandon_events),
    .sent_events      (sent_events),
    .failure_events   (failure_events),
    .repeat_events    (repeat_events),
    .candidates_total (candidates_total),
    .scan_cycles      (scan_cycles)
  );

  // Registers
  golconda_regs u_regs (
    .axil_clk         (axil_clk),
    .axil_rst_n       (regs_rst_n),
    .core_rst_n       (core_rst_n),
    .test_enable      (scan_en),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .ctrl_enable      (ctrl_enable),
    .ctrl_max_passes  (ctrl_max_passes),
    .ctrl_threshold   (ctrl_threshold),
    .ctrl_metric_shift(ctrl_metric_shift),
    .clear_toggle     (clear_toggle),
    .skip_toggle      (skip_toggle),
    .busy             (busy),
    .slot             (slot),
    .channel          (channel),
    .pass             (pass),
    .done_events      (done_events),
    .abandon_events   (abandon_events),
    .sent_events      (sent_events),
    .failure_events   (failure_events),
    .repeat_events    (repeat_events),
    .candidates_total (candidates_total),
    .scan_cycles      (scan_cycles)
  );

endmodule
