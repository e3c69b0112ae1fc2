// Sample ring and macro arbitration
module golconda_slot_buffer
  import golconda_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        smp_valid,
  input  logic [7:0]  smp_ch0_i,
  input  logic [7:0]  smp_ch0_q,
  input  logic [7:0]  smp_ch1_i,
  input  logic [7:0]  smp_ch1_q,
  output logic [11:0] write_index,
  output logic        write_strobe,
  input  logic        cor_req,
  input  logic        cor_channel,
  input  logic [9:0]  cor_word,
  output logic        cor_ready,
  output logic        cor_rvalid,
  output logic [63:0] cor_rdata,
  input  logic        dem_req,
  input  logic        dem_channel,
  input  logic [9:0]  dem_word,
  output logic        dem_ready,
  output logic        dem_rvalid,
  output logic [63:0] dem_rdata,
  input  logic        rgn_req,
  input  logic        rgn_channel,
  input  logic        rgn_write,
  input  logic [9:0]  rgn_word,
  input  logic [63:0] rgn_wdata,
  output logic        rgn_ready,
  output logic        rgn_rvalid,
  output logic [63:0] rgn_rdata
);

  // Register the sample port
  logic        sample_valid;
  logic [31:0] sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      sample <= {smp_ch1_q, smp_ch1_i, smp_ch0_q, smp_ch0_i};
    end
  end

  assign write_strobe = sample_valid;

  // Count samples and pack lanes
  logic [47:0] pack_ch0;
  logic [47:0] pack_ch1;
  logic [1:0]  lane;

  assign lane = write_index[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
    end else if (sample_valid) begin
      write_index <= write_index + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    // Decode the lane, since a variable part-select write simulates wrongly as a netlist
    for (int index = 0; index < 3; index++) begin
      if (sample_valid && lane == 2'(index)) begin
        pack_ch0[16*index +: 16] <= sample[15:0];
        pack_ch1[16*index +: 16] <= sample[31:16];
      end
    end
  end

  // Write both channels' words on the edge after the fourth sample
  logic       word_complete;
  logic       write_parity;
  logic [3:0] writer_macro;

  assign word_complete = sample_valid && lane == 2'd3;
  assign write_parity = write_index[2];
  assign writer_macro = {word_complete && write_parity,
                         word_complete && !write_parity,
                         word_complete && write_parity,
                         word_complete && !write_parity};

  // Map clients to macros by channel and word parity
  logic [1:0] rgn_macro;
  logic [1:0] dem_macro;
  logic [1:0] cor_macro;

  assign rgn_macro = {rgn_channel, rgn_word[0]};
  assign dem_macro = {dem_channel, dem_word[0]};
  assign cor_macro = {cor_channel, cor_word[0]};

  // Grant by priority: writer, regenerator, demodulator, correlator
  assign rgn_ready = !writer_macro[rgn_macro];
  assign dem_ready = !writer_macro[dem_macro] && !(rgn_req && rgn_macro == dem_macro);
  assign cor_ready = !writer_macro[cor_macro] && !(rgn_req && rgn_macro == cor_macro) && !(dem_req && dem_macro == cor_macro);

  logic rgn_accept;
  logic dem_accept;
  logic cor_accept;

  assign rgn_accept = rgn_req && rgn_ready;
  assign dem_accept = dem_req && dem_ready;
  assign cor_accept = cor_req && cor_ready;

  // Select macro inputs
  logic [3:0]       macro_enable;
  logic [3:0]       macro_write;
  logic [8:0]       macro_address [4];
  logic [63:0]      macro_wdata [4];
  logic [63:0]      macro_rdata [4];
  logic [63:0]      writer_word [2];

  assign writer_word[0] = {sample[15:0], pack_ch0};
  assign writer_word[1] = {sample[31:16], pack_ch1};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_enable[m] = 1'b0;
      macro_write[m] = 1'b0;
      macro_address[m] = cor_word[9:1];
      macro_wdata[m] = rgn_wdata;
      if (cor_accept && cor_macro == m[1:0]) begin
        macro_enable[m] = 1'b1;
      end
      if (dem_accept && dem_macro == m[1:0]) begin
        macro_enable[m] = 1'b1;
        macro_address[m] = dem_word[9:1];
      end
      if (rgn_accept && rgn_macro == m[1:0]) begin
        macro_enable[m] = 1'b1;
        macro_write[m] = rgn_write;
        macro_address[m] = rgn_word[9:1];
      end
      if (writer_macro[m]) begin
        macro_enable[m] = 1'b1;
        macro_write[m] = 1'b1;
        macro_address[m] = write_index[11:3];
        macro_wdata[m] = writer_word[m / 2];
      end
      macro_enable[m] = macro_enable[m] && rst_n;
    end
  end

  golconda_sram_512x64 u_slot_ch0_even (
    .clk       (clk),
    .enable    (macro_enable[0]),
    .write     (macro_write[0]),
    .address   (macro_address[0]),
    .write_data(macro_wdata[0]),
    .read_data (macro_rdata[0])
  );

  golconda_sram_512x64 u_slot_ch0_odd (
    .clk       (clk),
    .enable    (macro_enable[1]),
    .write     (macro_write[1]),
    .address   (macro_address[1]),
    .write_data(macro_wdata[1]),
    .read_data (macro_rdata[1])
  );

  golconda_sram_512x64 u_slot_ch1_even (
    .clk       (clk),
    .enable    (macro_enable[2]),
    .write     (macro_write[2]),
    .address   (macro_address[2]),
    .write_data(macro_wdata[2]),
    .read_data (macro_rdata[2])
  );

  golconda_sram_512x64 u_slot_ch1_odd (
    .clk       (clk),
    .enable    (macro_enable[3]),
    .write     (macro_write[3]),
    .address   (macro_address[3]),
    .write_data(macro_wdata[3]),
    .read_data (macro_rdata[3])
  );

  // Capture each macro output into a register beside the macro on the edge
  // after a read. The enable comes from a register, so that the macro's
  // data path holds no logic ahead of the capture.
  logic [3:0]  read_issued;
  logic [63:0] capture [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        read_issued[m] <= macro_enable[m] && !macro_write[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (read_issued[m]) begin
        capture[m] <= macro_rdata[m];
      end
    end
  end

  // Track reads per client (0 regenerator, 1 demodulator, 2 correlator)
  logic [2:0]  accept;
  logic [2:0]  accept_read;
  logic [1:0]  client_macro [3];
  logic [2:0]  first_valid;
  logic [1:0]  first_macro [3];
  logic [2:0]  second_valid;
  logic [1:0]  second_macro [3];
  logic [2:0]  third_valid;
  logic [63:0] third_data [3];
  logic [2:0]  out_valid;
  logic [63:0] out_data [3];

  assign accept = {cor_accept, dem_accept, rgn_accept};
  assign accept_read = {cor_accept, dem_accept, rgn_accept && !rgn_write};
  assign client_macro[0] = rgn_macro;
  assign client_macro[1] = dem_macro;
  assign client_macro[2] = cor_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= '0;
      second_valid <= '0;
      third_valid <= '0;
      out_valid <= '0;
    end else begin
      first_valid <= accept_read;
      second_valid <= first_valid;
      third_valid <= second_valid;
      out_valid <= third_valid;
    end
  end

  // Carry the data across the macro band in two steps
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (accept[c]) begin
        first_macro[c] <= client_macro[c];
      end
      second_macro[c] <= first_macro[c];
      if (second_valid[c]) begin
        third_data[c] <= capture[second_macro[c]];
      end
      if (third_valid[c]) begin
        out_data[c] <= third_data[c];
      end
    end
  end

  assign rgn_rvalid = out_valid[0];
  assign rgn_rdata = out_data[0];
  assign dem_rvalid = out_valid[1];
  assign dem_rdata = out_data[1];
  assign cor_rvalid = out_valid[2];
  assign cor_rdata = out_data[2];

endmodule
