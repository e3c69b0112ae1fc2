# Golconda-ABD functional mode, 130 MHz grade

# Core clock
create_clock -name clk -period 7.69 -waveform {0 3.845} [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register clock, divided by two at the chip with rising edges aligned
create_clock -name axil_clk -period 15.38 -waveform {0 7.69} [get_ports axil_clk]
set_clock_uncertainty -setup 0.25 [get_clocks axil_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axil_clk]

# Add the chip's 0.10 ns of pin skew between the two clocks
set_clock_uncertainty -setup 0.35 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 0.35 -from [get_clocks axil_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks axil_clk] -to [get_clocks clk]

# Test controls are tied low by the chip outside test, so scan muxes and reset bypasses stay in their functional state.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan inputs are held low by the chip outside test, so that the chain heads load a known value.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Count port budgets from the mean register arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set register_reference [at_mean_arrival axil_clk]

# Samples from the channelizer
set sample_inputs [get_ports {smp_valid smp_ch0_i[*] smp_ch0_q[*] smp_ch1_i[*] smp_ch1_q[*]}]
set_input_delay {*}$core_reference -max 3.4 $sample_inputs
set_input_delay {*}$core_reference -min 0.0 $sample_inputs

# Message stream
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_reference -max 4.25 $stream_outputs
set_output_delay {*}$core_reference -min 0.0 $stream_outputs
set_input_delay {*}$core_reference -max 4.25 [get_ports m_axis_tready]
set_input_delay {*}$core_reference -min 0.0 [get_ports m_axis_tready]

# AXI4-Lite, against its own period
set register_inputs [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$register_reference -max 7.7 $register_inputs
set_input_delay {*}$register_reference -min 0.0 $register_inputs
set_output_delay {*}$register_reference -max 7.7 $register_outputs
set_output_delay {*}$register_reference -min 0.0 $register_outputs

# Scan outputs carry the chain tails, which toggle here but are read only in test. The first chain is on axil_clk.
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_reference -max 2.0 $core_scan_outputs
set_output_delay {*}$core_reference -min 0.0 $core_scan_outputs
set_output_delay {*}$register_reference -max 2.0 [get_ports {scan_out[0]}]
set_output_delay {*}$register_reference -min 0.0 [get_ports {scan_out[0]}]

# Reset pins feed only the two-flop synchronizers here. Bound the pin-to-first-stage wire instead of timing it to a
# clock, because the chip asserts and releases both resets at any time.
set_max_delay 3.0 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
# Skip the hold check on the reset pins, which have no clock to hold against.
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
