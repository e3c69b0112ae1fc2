# Flow settings

# Run
set threads 8
set build_dir $::env(FLOW_BUILD)

# Kit views, from the flow platform that sign-off reads too
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set macro_lefs [lmap master $sram_masters {string cat $platform/lef/$master.lef}]

# Take the SRAM Liberty from the kit. The platform's copy sets the data outputs'
# load limit to 6.4e-14 pF, where the kit has 0.064 pF, and is otherwise the same.
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set slow_libs [concat $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  [lmap master $sram_masters {string cat $sram_lib_dir/${master}_slow_1p08V_125C.lib}]]
set fast_libs [concat $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  [lmap master $sram_masters {string cat $sram_lib_dir/${master}_fast_1p32V_m55C.lib}]]
set site CoreSite
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# Outline
# The core holds the macros and the placed cells at 53% utilization, at 1.7:1.
# Placed cell area is the synthesized cell area with each flop grown to its
# scan twin (14.5 um2), times the growth that repair and tie cells added at
# placement. Width and height are snapped to the site and row grid.
set synth_cell_area 1182487.0
set synth_flops 13415
set scan_flop_growth 14.5
set placement_growth 1.050
set macro_area [expr {6 * 784.48 * 191.34 + 784.48 * 64.36}]
set utilization 0.53
# The floorplan check's window for the placed utilization
set utilization_window {50.0 56.0}
set aspect_ratio 1.7
set placed_cell_area [expr {($synth_cell_area + $synth_flops * $scan_flop_growth) * $placement_growth}]
set core_area [expr {($placed_cell_area + $macro_area) / $utilization}]
set core_width [format %.2f [expr {round(sqrt($core_area * $aspect_ratio) / 0.48) * 0.48}]]
set core_height [format %.2f [expr {round($core_area / $core_width / 3.78) * 3.78}]]
set core_margin_x 9.60
set core_margin_y 11.34

# Macros
# A facing pair's channel holds its interface registers and hold buffers
# (139 scan flops, 8,830 um2, and two delay cells on each of 75 inputs,
# 2,450 um2, for each macro). At 63% density along the 784.48 um edge they
# fill 12 rows (45.36 um). The channel must also carry the pair's 277 signal
# nets out to the spine on Metal3 and Metal5, with half of Metal3 and 85% of
# Metal5 free for them, about 3.2 tracks per um, and room for the nets of
# the registers themselves. That sets it at 115 um, the 20 um keep-outs
# included. The columns stand 30 um in from the core's side edges, because
# nets bound for a macro's far side can only pass it there or at the mouth.
set macro_halo 20.0
set slot_channel 115.0
set metric_channel 115.0
set macro_gap 40.0
set column_inset 30.0

# Tracks, from the cells' pin grid
set track_pitch_x 0.48
set track_pitch_y 0.42

# Pins
set pin_layer Metal2
set pin_size {0.20 1.00}

# Wire parasitics per um, fitted to the kit's extraction
set layer_rc {
  Metal1 8.54576e-03 1e-10
  Metal2 2.53519e-03 1.69121e-04
  Metal3 1.54329e-03 1.82832e-04
  Metal4 6.31424e-04 1.66454e-04
  Metal5 6.84051e-04 8.57431e-05
}
set via_resistance {Via1 2.0e-3 Via2 2.0e-3 Via3 2.0e-3 Via4 2.0e-3 TopVia1 0.4e-3 TopVia2 0.22e-3}
set signal_wire_rc {2.07259e-03 1.73072e-04}
set clock_wire_rc {2.48603e-03 1.44812e-04}

# Routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# Power grid
# At placement the block draws about 80 mW, so 100 mW (83 mA at 1.2 V) is
# allowed for the clock tree. Each VDD strap of TopMetal1 (2.2 um, 0.021 ohm/sq)
# then carries 2.3 mA over the core height, and fed at its two ends alone it
# drops 4.4 mV (0.4%). A Metal1 rail (0.44 um, 0.135 ohm/sq) between straps
# 75.6 um apart drops under 0.1 mV. The grid therefore stays well inside 2%
# below the feed points, and the strap pitch is set by the Metal2 to Metal5
# tracks that the via stacks take.
set followpin_width 0.44
set tm1_width 2.20
set tm1_pitch 75.60
set tm1_offset 13.60
set macro_m5_width 2.00
set macro_m5_pitch 12.00
set macro_m5_offset 4.00

# Scan
set scan_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chains {axil_clk 1 clk 7}
set scan_band 20.0
# The chain head is the first flop on an ungated clock among this many
set scan_head_search 2000

# Spare cells
# A group holds what a typical metal fix needs: inverters and a strong buffer,
# two-input NAND and NOR (with one input inverted too), AND-OR and OR-AND
# inverting gates, a two-input mux and an XOR, and one scan flop for a fix that
# adds a register. Groups stand on a grid whose steps are at most spare_pitch
# apart, and spare_units names the units that get extra groups among their
# registers (pattern, label, groups), each with a clock gate as well, since
# those units' storage is clock gated. Inputs are tied low, a tie cell for every
# spare_tie_fanout inputs, the fanout limit of the kit's cells.
set spare_group {
  sg13g2_inv_1 2 sg13g2_buf_4 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_nand2b_1 1
  sg13g2_nor2b_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_a22oi_1 1 sg13g2_mux2_1 1
  sg13g2_xor2_1 1 sg13g2_sdfrbpq_1 1
}
set spare_unit_cells {sg13g2_slgcp_1 1}
set spare_pitch 200.0
set spare_units {
  u_demod.u_viterbi.* detector 4
  u_sequencer.* sequencer 2
  u_regs.* registers 2
  u_msg_out.* message 2
}
set spare_tie {sg13g2_tielo L_LO}
set spare_tie_fanout 8
set spare_near_logic 0
# Placement
set clock_ports {clk axil_clk}
set port_buffer sg13g2_buf_2
set place_density 0.62
set viterbi_density 0.55
set viterbi_centre 0.60
set viterbi_lift 60.0

# Clock tree
# Gated groups of 5 to 8 registers span 75 um at the median, so clusters may
# span 200 um. At 60 um they were split into leaves of one or two registers.
# Leaves aim at 0.15 ns of slew at the slow corner (about 0.10 ns at the
# typical one, where 0.15 ns is allowed), because wide clusters at the
# libraries' own 84 ps took an sg13g2_buf_8 on most leaves.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_cluster_size 8
set cts_cluster_diameter 200
set cts_max_slew 0.15
set setup_margin 0.05
set hold_margin 0.05
# Extra hold margin on inputs, for the reference that the layout tool's timer
# picks (flow/open.tcl, tighten_input_hold)
set input_hold_margin 0.02
# Hold margin of the repair on the routed layout. The router's extraction reads
# some clock paths faster than sign-off's: on release 1.2's first layout the
# clock to an SRAM and the register that feeds its data arrived 45 and 38 ps
# later in sign-off at the fast corner, and a hold met at +0.051 ns in the
# flow read +0.045 ns there. The routed repair pads what is under 0.07 ns.
set eco_hold_margin 0.07
# Scan input hold margin
# Shift-mode hold is repaired before routing, where the placement estimate of a
# scan input's short path is slow. On the 130 MHz grade's first layouts
# scan_in[0], which feeds the axil_clk reset synchronizer, met hold there
# (+0.103 ns on the second) and kept only +0.041 and +0.048 ns in sign-off
# once routed, because its buffer's delay fell from 0.125 to 0.059 ns. The
# margin covers that 0.06 ns on every scan input.
set scan_input_hold_margin 0.10
# Shift-mode hold repair on the routed layout, which pads every scan input
# and scan data pin under this margin in the flow's extraction
set shift_eco_hold_margin 0.10

# SRAM clock taps
# A tap's cost is its arrival error in ps plus its distance from the SRAM.
# 500 um of Metal4 (0.5 ohm/um, 0.17 fF/um) adds about 20 ps of delay, so a
# micron of distance is weighed as 0.1 ps.
set sram_clock_advance 0.4
set max_fanout 8
set tap_ps_per_um 0.1

# axil_clk delay, as cell, expected delay (ns) and the share of it below
# which no further cell of that kind is added
set axil_delay_cells {sg13g2_dlygate4sd3_1 0.55 1.0 sg13g2_buf_2 0.08 0.5}
set axil_delay_limit 12

# Routing, with room left on the layers that pins and via stacks crowd
set route_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_margin 30
set rcx_rules $platform/rcx_patterns.rules
set route_iterations 64

# Finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Speed grade
# A grade other than release 1.2's names a file that sets its own values
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
  source $::env(FLOW_GRADE_SETTINGS)
}
