# design
set design galangal_rfi
set kit_dir [file join [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}] ihp-sg13g2 libs.ref]
set platform_dir [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms ihp-sg13g2]
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set timing_corner slow
set ocv_derate 0.05
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set signal_layers Metal1-Metal5

# floorplan
set target_utilization 0.46
set aspect_ratio 1.6
# core margins on the site and row grid
set core_margin_x 20.16
set core_margin_y 22.68
# The core in um, fixed at RTL freeze from the scan-inserted cell area of 778,316 um2 and the
# macros' 1,250,308 um2 at 46% and 1.6:1 (run P1); the die is 2,709.60 x 1,693.44 um.
set core_width 2669.28
set core_height 1648.08
set site CoreSite
set row_height 3.78
set site_width 0.48
set track_pitch_x 0.48
set track_pitch_y 0.42
set tracked_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# macros, west to east in each row
set macro_halo 10.0
set macro_channel 40.0
set minimum_gap 60.0
set large_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set small_macro RM_IHPSG13_1P_256x32_c2_bm_bist
set north_row [list *u_ref_mem* $small_macro R0 *u_nom_mem0* $large_macro R0 *u_nom_mem1* $large_macro R0]
set middle_row [list *u_app_mem0* $large_macro MX *u_app_mem1* $large_macro MX *u_cov_mem3* $large_macro R0]
set south_row [list *u_cov_mem0* $large_macro MX *u_cov_mem1* $large_macro MX *u_cov_mem2* $large_macro MX]

# registers placed by the data flow, as name, instance patterns and place
set guides {
  snapshot {u_snap.s1_*} west_gap
  thru_west {u_thru.stage_west*} south_west
  thru_centre {u_thru.stage_centre*} south_centre
  thru_east {u_thru.stage_east*} south_east
}
set guide_width 250.0
# depth of the rows past a macro's halo that take the registers its outputs feed
set capture_band 40.0
# sites left free beside each of them, for a repair that sizes it up (sdfrbpq_1 to _2 takes 5)
set capture_room 5

# pins
set west_middle_pins {snap_*}
set west_south_pins {thru_in*}
set east_north_pins {beam_*}
set east_south_pins {thru_out*}
set north_pins {ring_* clk rst_n ring_clk ring_rst_n scan_* test_mode}
set clock_pins {clk ring_clk}
set side_pin_layer Metal3
set north_pin_layers {Metal2 Metal4}
set clock_pin_layer Metal4
# The pins keep the shapes of release 1.3's abstract, so that the grade fits the same slot. The pin
# placer alone moved 518 of the 536 pins (trial T3).
set pin_reference releases/release-1.3.lef

# power grid
set rail_width 0.44
set strap_layer Metal5
set strap_width 1.0
set core_strap_pitch 60.48
set macro_strap_pitch 10.08
set supply_layer TopMetal1
set supply_width 2.2
set supply_pitch 37.8
set supply_offset 20.0
set supply_voltage 1.08
# the parent's TopMetal2 straps cross the supply pins once per net in this height
set feed_pitch 100.0
set reserved_layer Metal5
set reserved_pitch 0.42
set reserved_period 4
set reserved_width 0.2
set reserved_spacing 0.21

# scan
set scan_enable scan_en
set scan_chains {clk 7 ring_clk 1}
set scan_inputs scan_in
set scan_outputs scan_out
set sync_first_stage {\.stage1(\[[0-9]+\])?(\$_.*)?$}

# placement
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_fanout 8
set tree_minimum_loads 32
set padding_sites 1
set padding_min_signal_pins 5
set place_density 0.55

# clock tree
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_branch_buffer sg13g2_buf_8
set clock_leaf_fanout 8
set clock_leaf_buffer sg13g2_buf_4
set clock_tree_skew 0.1
set clock_skew_limit 0.6
# the mend of late gated branches on the detailed routes aims this far inside the skew limit
set late_branch_margin 0.03
set clock_buffer_steps {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set clock_insertion_limit 2.7
set clock_layers Metal4-Metal5
set macro_clock_pin A_CLK
# A buf_2 on the long wire to a macro pin moved the lead by up to 0.09 ns between the global and the
# detailed routes.
set macro_clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# the driver of each macro clock pin, in the row at the pin, and the slower ones that the tuning may take
# where two tree levels lie 0.3 ns apart
set macro_clock_driver sg13g2_buf_8
set macro_clock_pin_drivers {sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
# At 7.143 ns a read needs about 0.4 ns of lead (release 2.0 plan, G1), and skew with the macros, counted
# from the earliest macro clock pin to the latest register, must stay within 0.6 ns. The lead is aimed
# low in its range, because routing adds about 0.06 ns to it.
set macro_clock_lead 0.38
set macro_clock_lead_range {0.3 0.5}
# on the global routes, from which the detailed routes and the repair on them add 0.02 to 0.07 ns
set macro_clock_lead_routed 0.38
set macro_clock_lead_band {0.35 0.42}
# Capture registers whose output load passes this (pF) drive it through a buffer at the register.
set capture_output_load 0.06
set capture_output_buffer sg13g2_buf_8
# Capture registers whose reads have less slack than the target at the tree get a later clock, up to
# the skew margin ahead of the latest register, as long as what they launch keeps the launch margin.
set capture_read_target 0.25
set capture_launch_margin 0.3
set capture_skew_margin 0.03
set capture_clock_delays {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2}
set setup_margin 0.2
set hold_margin 0.1
# slew bound of the repair on the global routes (ns)
set repair_max_slew 0.8
# The macros' Liberty gives this output load limit in the wrong unit, so the repairs see none.
set macro_output_limit 0.064
set macro_output_buffer sg13g2_buf_4

# routing
set congestion_iterations 100
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set extraction_rules rcx_patterns.rules

# finish
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Wire of a clock trunk below the clock layers counts as a way into a pin where it lies within one track
# (0.48 um) and half a landing (0.145 um) of the outline of a cell on the net, as manufacturability rule 1
# of the rule report measures it.
set clock_access_reach 0.625

# spare cells
set spare_prefix spare_

# spare sites
set spare_reach 200.0
# The floorplan covers every row site to the reach less this margin, which the group centre may lose
# to the packing inside its box and the cell centre to the row's ends.
set spare_reach_margin 5.0
set spare_columns_pitch 200.0
set spare_rows_per_band 3
set spare_kinds {
  flop sg13g2_sdfrbpq_1 2
  mux2 sg13g2_mux2_1 2
  xor2 sg13g2_xor2_1 1
  buf4 sg13g2_buf_4 2
  aoi21 sg13g2_a21oi_1 2
  oai21 sg13g2_o21ai_1 2
  nand2 sg13g2_nand2_1 4
  nor2 sg13g2_nor2_1 4
  inv sg13g2_inv_1 4
  diode sg13g2_antennanp 2
}
set spare_tie sg13g2_tielo
set spare_tie_pin L_LO
set spare_ties_fanout 8
set spare_box_rows 5
set spare_box_limit 40.0
set spare_box_layers {Metal1 Metal2}
