# Flow settings for cir_top

# Run-time settings from make
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set sdc_file $::env(SDC_FILE)
file mkdir $report_dir

# Floorplan
# The die is 2:1, long side east-west. The margins hold the pins, and the core
# is snapped to whole sites (0.48 um) and rows (3.78 um) from the die corner, so
# default track offsets line up. A 2276 x 1138 um die gives a core of
# 2235.84 x 1115.10 um (2,493,185 um2). Less the 587,023 um2 of the macros,
# the 877,854 um2 of cells in the scan-inserted netlist fill 46.05% of it.
set site_name CoreSite
set site_width 0.48
set row_height 3.78
set die_width [expr {[info exists ::env(DIE_WIDTH)] ? $::env(DIE_WIDTH) : 2276.0}]
set die_height [expr {$die_width / 2.0}]
set core_margin_x 20.0
set core_margin_y 10.0

# Routing tracks
# Tracks on the cells' own grid (0.48 um across, 0.42 um along the rows, nine to a
# row) give every cell pin its own track on Metal1 to Metal5.
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set min_signal_layer Metal2
set max_signal_layer Metal5

# Macros
set accumulator_master RM_IHPSG13_2P_256x32_c2_bm_bist
set accumulator_pattern {*u_acc_bank[0-3]*}
set residual_master RM_IHPSG13_1P_64x64_c2_bm_bist
set residual_pattern {*u_res_bank[0-3]*}

# Channels between the macro rows
# Every signal pin of both macro types is on Metal2 along one long edge. Each
# channel is closed on three sides, so all of its wires leave through its
# mouth at the central gap, on Metal3 and Metal5. With their adjustments
# below these carry 3.2 tracks per um of mouth, which is the channel's rows
# plus both halos.
# Accumulator channel: both rows face it, and it holds the two lanes and the
# registers of both banks. From 280 to 330 wires leave each channel once
# routed, and 24 rows (90.7 um) give 322 tracks, with free real tracks for the
# rest. At 20 rows, 266 wires met 274 tracks, and the routed design had about
# twice the crowded gcell edges. 28 rows took another 30% off those edges but
# squeezed the middle band, which then needed an extra round of repair.
# Residual channel: only the south row faces it, since the north row turns
# its pins to the middle band. The capture, write, address and control
# registers of res0 send about 340 wires out of the west channel once routed
# (res1 about 180). 36 rows (136.1 um) give 468 tracks, 73% used.
set accumulator_channel [expr {24 * $row_height}]
set residual_channel [expr {36 * $row_height}]

# Halo around every macro, kept free of rows
# One row plus a little in y keeps cells clear of the pin edge, so each Metal2
# pin drops into the channel on its own track. 2 um in x keeps cells off the
# macro's side walls.
set macro_halo_x 2.0
set macro_halo_y 5.0

# Pins
# Buses cross the edges on the layer that runs across that edge. The
# pass-through pins use Metal5, the only signal layer over the macros.
set vertical_pin_layer Metal4
set horizontal_pin_layer Metal5
set pin_min_pitch 1.44

# Power grid
# Metal1 rails and vertical TopMetal1 straps over the cells, horizontal Metal5
# straps over the macros, and the supply pins on TopMetal1. TopMetal2 is left to
# the chip.
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
# Straps over the macros must hit the short VDDARRAY! band of each macro
# (18.9 um on the 64x64 bank) in either orientation, so their pitch stays under
# that band's height less one strap width.
set macro_strap_width 1.8
set macro_strap_pitch 15.0
set macro_strap_offset 2.0

# Placement
set place_density 0.60
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}
# Each cluster is held in its gap, without the cells of its exceptions. The
# template and gain registers drive 640 wires into the template fit, so they
# stay in the middle band beside it, and only the write bus and the read-back
# word cross the residual strip.
set clusters {
  north_gap {*u_ingest_fifo* *u_pass_through*} {}
  south_gap {*u_registers* *u_apb_bridge*} {*u_registers.g_template* *u_registers.g_gain*}
}

# Channel fences
# Besides the registers on the pins, each accumulator channel holds the lanes
# of its two banks, found by bank number. The residual store's clock gates
# stay out of its channels: held beside their registers they clocked the
# write registers early, and the routed design lost 0.35 ns of setup.
set channel_patterns {
  accumulator {*u_accumulator.u_lane%d.*}
  residual {}
}

# Scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {
  core_clk {0 1 2 3 4 5 6 7 8 9 10 11}
  corr_clk {12 13 14}
  apb_pclk {15}
}
set scan_map {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set synchronizer_patterns {*u_sync* *reset_sync*}

# Spare cells for late changes
# Clusters sit on 14 columns across the core (159.7 um apart) and on rows
# that follow the strips, so that every standard cell lies within 200 um of
# one. The middle band takes three rows 200 um apart, each gap one row 90 um
# from the core edge, and each channel one on its middle line. A cluster
# holds the gates of a small metal fix, a delay cell for hold, an antenna
# diode and two scan flops. In and next to the gaps one flop is of the clock
# of the logic there, corr_clk north and apb_pclk south. The clusters on the
# channel rows, beside the macro inputs, hold a second delay cell.
set spare_columns 14
set spare_band_rows 3
set spare_band_row_pitch 200.0
set spare_edge_row_offset 90.0
set spare_reach_limit 200.0
set spare_mix {
  sg13g2_nand2_1 2
  sg13g2_nor2_1 1
  sg13g2_inv_1 1
  sg13g2_inv_4 1
  sg13g2_buf_1 1
  sg13g2_buf_4 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_a22oi_1 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_nand3_1 1
  sg13g2_dlygate4sd3_1 1
  sg13g2_antennanp 1
}
set spare_channel_extra {
  sg13g2_dlygate4sd3_1 1
}
set spare_gates_per_tie 16
set spare_flop sg13g2_sdfrbpq_1
set spare_clock core_clk
set tie_low_cell {sg13g2_tielo L_LO}
set tie_high_cell {sg13g2_tiehi L_HI}

# Tie cells of the macro pins
# Each macro holds about 200 constant pins (test inputs, write masks, delay
# selects), which got a tie cell a pin, 11,438 um2 in all (run r17). A run
# of pins along the pin edge shares one tie cell in placement. Placement
# pulls those cells away from the pins, so the routed design gives each run
# of pins within macro_tie_span a tie cell of its own in front of it.
set macro_tie_pins 32
set macro_tie_span 64.0

# Cells where change order 1 joins the design
# Its AND gates on spares add about 0.5 ns after the crossing test, and the
# wires to the spares up to 0.4 ns more, so the flow repairs the paths
# through the test's outputs to a margin of 1 ns.
set eco_join_pattern *u_crossing_test*
set eco_join_margin 1.0

# Nets that change order 1 taps
# The registers' outputs with their copies through buffers and inverters,
# and the crossing test's outputs, are routed no higher than Metal4 in the
# base, so that the metal-only change, which routes again every net that it
# touches below Via4, leaves Via4 and Metal5 as they are.
set low_route_top_layer Metal4
set low_route_held_layers {Via4 Metal5}
set low_route_registers {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend low_route_registers "u_search.u_edge_scan.next_magnitude\[$bit\]"
}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend low_route_registers "u_search.u_noise_floor.threshold\[$bit\]"
}

# Clusters of the pending changes
# Each holds its change's logic as mapped onto the spare masters alone, half
# again as reserve, and buffers, inverters and delay cells for its timing.
# Change order 1 maps to 74 gates, and takes 17 of the threshold's bits
# from inverted copies through spare inverters. Change order 2 maps to 39
# gates and five flops. The status flags mark the status register, since the template and
# gain registers of the same module lie in the middle band.
set spare_targets {
  crossing_test *u_crossing_test* {
    sg13g2_inv_1 68
    sg13g2_nand2_1 18
    sg13g2_nor2_1 18
    sg13g2_o21ai_1 14
    sg13g2_a21oi_1 11
    sg13g2_a22oi_1 8
    sg13g2_nand3_1 2
    sg13g2_buf_1 4
    sg13g2_buf_4 8
    sg13g2_inv_4 2
    sg13g2_dlygate4sd3_1 6
    sg13g2_mux2_1 2
    sg13g2_xor2_1 2
    sg13g2_antennanp 2
  } {core_clk 2}
  status_register *u_registers.*_flag* {
    sg13g2_nor2_1 27
    sg13g2_inv_1 14
    sg13g2_nand3_1 8
    sg13g2_a21oi_1 6
    sg13g2_nand2_1 3
    sg13g2_o21ai_1 2
    sg13g2_buf_1 2
    sg13g2_buf_4 2
    sg13g2_inv_4 1
    sg13g2_dlygate4sd3_1 4
    sg13g2_mux2_1 1
    sg13g2_xor2_1 1
    sg13g2_a22oi_1 1
    sg13g2_antennanp 1
  } {core_clk 8}
}

# Ports under case analysis in the functional mode
set case_ports {scan_en test_mode}

# Placement timing repair
set place_setup_margin 0.0

# Clock trees
# The cells' fanout limit of 8 holds for the tree too. The clock pins of each
# macro (A_CLK on every macro, B_CLK on the two-port ones) get a buffer of
# their own, hung on the finished tree ahead of the capture registers.
set cts_cluster_size 8
# Clock sinks between two stacked macros, reached by their leaf only round
# the macros, get a buffer of their own there.
set channel_clock_buffer sg13g2_buf_4
set clock_buffer_pattern sg13g2_buf_*
set macro_clock_pin_names {A_CLK B_CLK}
set macro_clock_pin_count 12
set macro_clock_buffer sg13g2_buf_4
# The lead is set on estimated wires, and routing took up to 0.06 ns of it.
set macro_clock_lead 0.1

# Timing repair after the tree
# Hold is repaired to a small margin everywhere. Release 1.2 aimed at 0.10 ns
# here and 0.15 ns on the global routes for the macro inputs, and put 1,370
# of its 2,114 hold cells on scan inputs that abut in a chain, while sign-off
# still read 0.105 ns at the fast corner (runs r15 and r17). The macros are
# clocked ahead of their capture registers, and their inputs took 605 of the
# hold cells.
set cts_setup_margin 0.05
set cts_hold_margin 0.03

# Routing
# A long net that the router takes round a crowded place can still miss once
# extracted, so the routed design is repaired again on its extraction.
# Global routing capacity is cut most on the crowded lower layers. Metal2
# carries the macros' pins and most cell pin access, and the upper layers
# keep nearly all their tracks for the long buses.
set route_layer_adjustments {
  Metal2 0.65
  Metal3 0.5
  Metal4 0.15
  Metal5 0.15
}
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 10
set antenna_route_rounds 3
set route_setup_margin 0.05
set route_hold_margin 0.05
set routed_setup_margin 0.03
set routed_hold_margin 0.03
set routed_repair_rounds 3
# The flow reads the routes as sign-off does, and read its worst setup
# endpoints 0.05 to 0.09 ns below sign-off (run r17), so the routed design
# keeps a small margin and the last sizing aims at the same.
set routed_sizing_margin $routed_setup_margin
set droute_end_iteration 64

# Finish
# Decap cells break rule M1.b next to some cells, so the rows are filled with
# plain fill cells only.
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}

# Timing
# Late paths take the constraints' 5% derate alone at every stage. Release
# 1.2 timed them 5% slower again from the tree on, to cover wires that the
# flow read as too fast (see Wire values).
set timing_corners {slow fast}
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
# Sign-off reads the extracted capacitance 1.12 times at the slow corner
# and 0.88 times at the fast one. With one reading for both, the base of
# release 1.2 met setup by 0.043 ns in the flow and missed it by 0.007 ns
# at sign-off, so the routed stage's last sizing, the reports and the ECOs
# read it as sign-off does.
set extraction_cap_scales {slow 1.12 fast 0.88}
# The hand-off timing views read it the same way, the typical corner at
# the extraction's own values.
set view_cap_scales [dict merge {typical 1.0} $extraction_cap_scales]
set derate_early 0.95
set derate_late 1.05

# Wire values
# The platform's values give every cut 2 ohm, a tenth of the technology's
# and of sign-off's, and write it into the technology, which the routed
# extraction then reads. Sign-off's own extraction of release 1.2 fits
# 0.44 ohm/um on Metal2 to Metal5 and 20 ohm a cut, with the capacitance
# per layer below (fF/um, before the corners' scales; run r17). Estimates
# on placements take one value for all layers, that of nets of 200 um and
# more, whose cuts add 0.7 to 1.3 ohm/um to the metal.
set wire_layer_values {
  Metal2 0.44 0.144
  Metal3 0.44 0.181
  Metal4 0.44 0.164
  Metal5 0.44 0.149
}
set wire_cut_values {
  Via1 20.0
  Via2 20.0
  Via3 20.0
  Via4 20.0
  TopVia1 4.0
  TopVia2 2.2
}
set wire_signal_values {1.35 0.162}
set wire_clock_values {1.35 0.134}
