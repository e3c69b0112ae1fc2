// Bench probes inside the design
// Keep the binds in a file of their own, which sign-off's bench leaves out because that bench must
// not reach inside the design.

bind SRAM_1P_behavioral_bm_bist golconda_ring_tap #(
  .ADDR_WIDTH(P_ADDR_WIDTH),
  .DATA_WIDTH(P_DATA_WIDTH)
) u_ring_tap (
  .memory(memory)
);

bind golconda_regen golconda_regen_monitor u_port_monitor (.*);
