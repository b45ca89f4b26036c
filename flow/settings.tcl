# Flow settings for cir_top

# Run-time settings from make
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set sdc_file $::env(SDC_FILE)
file mkdir $report_dir

# Floorplan
# The die is 2:1, long side east-west. The margins hold the pins and leave a core
# of about 2150 x 1075 um. The core is snapped to whole sites (0.48 um) and rows
# (3.78 um) from the die corner, so default track offsets line up.
set site_name CoreSite
set site_width 0.48
set row_height 3.78
set die_width [expr {[info exists ::env(DIE_WIDTH)] ? $::env(DIE_WIDTH) : 2190.0}]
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
# Every signal pin of both macro types is on Metal2 along one long edge, so the
# two rows of each strip face each other across a channel of whole rows.
# Accumulator channel: each pair of banks feeds two lanes (about 600 cells, some
# 20,000 um2 with hold buffers into the macros). About 130 nets run east to the
# central gap on Metal3 and Metal5 at 0.42 um. 15 rows (56.7 um) give 270 tracks
# and keep the lanes near 50% density.
# Residual channel: each pair of banks drives and reads 2 x 192 data and mask pins
# that all leave through the gap end of the channel. 26 rows (98.28 um) give 470
# tracks on Metal3 and Metal5, of which the 384 bus wires take about 80%.
set accumulator_channel [expr {15 * $row_height}]
set residual_channel [expr {26 * $row_height}]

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
set clusters {
  north_gap {*u_ingest_fifo* *u_pass_through*}
  south_gap {*u_registers* *u_apb_bridge*}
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
set spare_groups {
  crossing_test *u_crossing_test*
  status_register *u_registers*
}
set spare_gates {
  sg13g2_nand2_1 8
  sg13g2_nor2_1 8
  sg13g2_inv_2 6
  sg13g2_a21oi_1 4
  sg13g2_o21ai_1 4
  sg13g2_a22oi_1 2
  sg13g2_mux2_1 4
  sg13g2_xor2_1 2
  sg13g2_nand3_1 2
}
set spare_flop sg13g2_sdfrbpq_1
set spare_flop_count 8
set spare_clock core_clk
set tie_low_cell {sg13g2_tielo L_LO}
set tie_high_cell {sg13g2_tiehi L_HI}

# Timing
set derate_early 0.95
set derate_late 1.05
