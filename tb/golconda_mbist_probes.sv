// Self-test probes inside the design

// Bind controller gate monitor
bind golconda_mbist golconda_control_gate_monitor u_gate_monitor (
  .clk        (clk),
  .rst_n      (rst_n),
  .start_taken(start_taken),
  .busy       (busy),
  .enable     (u_control_gate.enable)
);

// Bind wrapper flag gate monitors
bind golconda_sram_512x64 golconda_flag_gate_monitor u_gate_monitor (
  .clk        (clk),
  .rst_n      (rst_n),
  .bist_select(bist_select),
  .bist_clear (bist_clear),
  .enable     (u_flag_gate.enable)
);

bind golconda_sram_64x64 golconda_flag_gate_monitor u_gate_monitor (
  .clk        (clk),
  .rst_n      (rst_n),
  .bist_select(bist_select),
  .bist_clear (bist_clear),
  .enable     (u_flag_gate.enable)
);
