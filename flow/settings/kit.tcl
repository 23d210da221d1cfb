set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_lef $sram_dir/lef/$sram_cell.lef
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set sram_gds $sram_dir/gds/$sram_cell.gds
set layer_map $platform_dir/sg13g2.map

# corner name, cell library, sram library
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib}
  typ  {sg13g2_stdcell_typ_1p20V_25C.lib RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib}
}
set placement_corner slow
set repair_corners {slow fast}

set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
# Sign-off scales the extracted capacitance by corner (the C_UNIT of its SPEF): maximum RC at
# the slow corner, minimum at the fast one.
set rc_corner_scale {slow 1.12 fast 0.88 typ 1}
set site CoreSite
set row_height 3.78
set site_width 0.48

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set port_buffer sg13g2_buf_4
set clock_repeater_masters {sg13g2_buf_* sg13g2_inv_*}
set clock_inverter_masters {sg13g2_inv_*}
set clock_gate_masters {sg13g2_slgcp_* sg13g2_lgcp_*}
set repeater_masters {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_tie* sg13g2_antennanp sg13g2_fill_*}

set threads 4

# an SRAM whose clock leaf stands farther than this (um) joins another macro's leaf after the tree
set macro_clock_reach 1000

# hold slack that the repairs keep at the SRAMs' inputs, where a level asks for more than its margin
set macro_hold_margin 0

# setup slack that the repairs on the router's own extraction keep, where a level asks for it
set routed_setup_margin 0

# a designed tree for the synchronized reset where a level asks for one: fanout, cells from leaf to root
set reset_tree_fanout 0
set reset_tree_cells {}
set scan_tree_fanout 0
set scan_tree_cells {}

# leaf drivers more than this ahead of the latest register get balance buffers, where a level sets it
set leaf_skew_target 0

# registers of shift registers whose later stages stay plain flops, where a level names them
set scan_shift_registers {}

# plain flop and its scan twin
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# design repair
# Sign-off extracts at maximum RC, 12% above the flow's rules, and one scan enable branch came
# out at 1.07 ns against 0.8, so repair keeps a quarter of the slew limit in hand.
set repair_slew_margin 25
set repair_cap_margin 20

# Constant SRAM pins share tie cells along the macro edge, where a level's settings keep this on,
# up to the fanout limit of 8 within 40 um (the seven constant pins of one bit column lie within 15 um, the next column 17.7 um on).
set tie_group_pins 8
set tie_group_span 40.0

# clock transition
# Sign-off's maximum-RC extraction read the worst clock pins of release 1.0 up to 1.21 times
# the flow's own (0.408 against 0.338 ns at the partition's front clock gate), so the tree and
# its routed repair aim at the 0.4 ns limit less 0.02 ns, over that ratio.
set signoff_rc_ratio 1.21
set clock_transition_limit 0.4
set clock_transition_reserve 0.02
set routed_clock_slew [expr {($clock_transition_limit - $clock_transition_reserve) / $signoff_rc_ratio}]
# register clock pins held lower after routing, where a level sets it (0: the clock network's target)
set routed_register_clock_slew 0
set clock_gate_buffer sg13g2_buf_8

# data transition
# Sign-off's maximum-RC extraction read the worst data pin of release 1.1 at 1.105 times the
# flow's own (0.709 against 0.641 ns at the top's rebuffer9788/A), so the routed repair holds data
# to the 0.7 ns repair margin over that ratio.
set signoff_data_rc_ratio 1.105
set data_transition_margin 0.7
set routed_data_slew [expr {$data_transition_margin / $signoff_data_rc_ratio}]

# spare cells
# Groups stand on a staggered lattice, with more where the macros leave a register beyond the
# reach of one, so a late fix finds a gate within a short wire. The AND-OR and OR-AND gates also
# serve as NAND2 with one input tied. The kit has no OR-AND gate without the inversion, so the groups carry
# the inverting AND-OR and OR-AND forms.
set spare_cells {sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1
  sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1}
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8
set spare_reach 150.0
set spare_row_pitch 225.0
set spare_column_pitch 260.0
# column offset of even and odd rows, in column pitches
set spare_stagger {0.25 0.75}
set spare_keepout 10.0
set spare_pin_offset 15.0
set spare_partition_pins {}
set spare_pin_cells {}

# routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set route_bottom_layer Metal1
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# pictures
set picture_width 800
