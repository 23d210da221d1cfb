set partitions {azeq_chan}

# floorplan
set target_utilization 0.52
# the outline is pinned, and the synthesized area only has to fit the column
set die_width 3679.20
set aspect_ratio {1.70 0.03}
set core_margin 2.0
set west_margin 40.0
set south_margin 40.0
set partition_channel 30.0
# The gap is the vertical channel for the partitions' east pins: about 300 nets pass mid-height
# beside the banks, which close Metal2 to Metal4, at 2.5 tracks per um on Metal2 and Metal4.
set column_gap 110.0
set east_strip 20.0
set output_strip 50.0
set north_strip 40.0
set partition_prefix u_chan
set partition_orientation R0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set clock_port core_clk
set reset_port core_rst_n
set south_pins {ring_* scan_* test_mode}

# the top's logic is fenced into the column, and the core reset synchronizer sits at its west
# edge beside the partitions' reset pins
set fence_region column
set kept_regions {column reset_sync}
set reset_pin core_rst_n
set reset_sync_cells {u_core_reset_sync.*}
set reset_sync_width 60.0
set reset_branch_buffer sg13g2_buf_8
# The top's own reset loads (about 3,050) get a tree of four levels: 382 leaves of eight loads, then
# 48, 6 and a root buffer at the loads' middle, which the synchronizer reaches from the column's edge.
set reset_tree_fanout 8
set reset_tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# the ring's own cells and the synchronizers on ring_clk, kept at the column's south end beside
# the ring's pins and clock gates
set gathered_cells {u_ring.* u_ring_reset_sync.* u_core_reset_ring_sync.*}
# each clock gate beside the registers that it clocks (global placement)
set gather_clock_gates 1

# Banks in the column, south to north, each with its pins facing a logic band of its own. With
# pairs facing one shared band (MX under R0) that band carried both banks' pins and logic, and its
# two ends overflowed global routing whenever the placement shifted: every net in a band leaves it
# along the band on Metal3 and Metal5, since the banks close Metal1 to Metal4 above and below.
set bank_pattern u_acc*u_bank*
set bank_orientations {R0 R0 R0 R0 R0}
set bank_band 60.0
set bank_group_gap 40.0
set macro_halo_x 10.0
set macro_halo_y 15.0
# The banks' constant pins keep a tie cell each: shared ties on the pins that face a logic band
# broke Metal2 spacing at the pin edge of u_bank2 (M2.b, 3 to 16 markers in sign-off's DRC)
# where the router saw none.
set tie_group_pins 0

# power grid
set grid_pin_layers TopMetal2
set rail_width 0.44
set topmetal1_width 2.2
set topmetal1_pitch 75.6
set topmetal1_offset 13.6
set topmetal2_width 5.0
set topmetal2_pitch 75.6
set topmetal2_offset 20.0
set macro_metal5_width 2.2
set macro_metal5_pitch 20.0
set macro_metal5_offset 4.0

# scan
set scan_enable_port scan_en
set scan_chains {
  core_clk {scan_in[20] scan_out[20] scan_in[21] scan_out[21] scan_in[22] scan_out[22] scan_in[23] scan_out[23] scan_in[24] scan_out[24]}
  ring_clk {scan_in[25] scan_out[25]}
}
set max_chain_length 1000
# scan outputs gated by test_mode; the partition's are gated at the top
set test_mode_port test_mode
set scan_out_gate sg13g2_and2_1
# held by case analysis in both modes, so freed for the slew repairs
# test_mode also feeds the scan output gates and the partitions, at 1.1 ns of slew unrepaired
set repair_free_ports [list $scan_enable_port $test_mode_port]
set scan_strip_width 20.0
set scan_group_gates {}
set sync_first_stages {*_sync.stage1*}

# spare groups beside the partitions' line count pins, where a fix to the burst grid lands
set spare_partition_pins {sync_* line_count*}
# A partition input presents about 75 fF in the partition's views, and the groups' buffers drove
# two of them each at up to 0.77 ns of transition, so the groups beside the pins add a strong
# buffer for the pins and a second buffer toward the next partition.
set spare_pin_cells {sg13g2_buf_8 sg13g2_buf_2}

# placement
set signal_layers Metal2-TopMetal1
set clock_layers Metal4-TopMetal1
set place_density 0.60
set timing_driven 1
set routability_driven 1
# the router's setup repair at placement left the top worse (see the place stage)
set placement_setup_repair 0
# Sign-off extracts at maximum RC, 12% above the flow's rules: the partition lost 0.09 ns of setup
# between the flow's final report and sign-off, so repair keeps 0.15 ns in hand.
set setup_margin 0.15

# clock tree
set clock_ports {core_clk ring_clk}
set cts_cluster_size 8
# the SRAMs join the tree once it is built, each on a leaf of its own beside it
set detach_macro_clocks 1
# at 0.25 the top's own registers spread over 0.66 ns, and 0.71 ns judged flat
set cts_max_skew 0.15
# sign-off holds clock pins to 150 ps at the typical corner, about 0.23 ns at the slow one
set clock_slew_target 0.22
set clock_root_buffer sg13g2_buf_16
set root_reach 100.0
set balance_buffer sg13g2_buf_4
set balance_spacing 60.0
set balance_tolerance 0.05
set balance_rounds 12
# partition pins further apart than this after the routed balance get a buffer each (ns)
set partition_even_tolerance 0.1
# The top's own registers within 0.45 ns on the router's extraction of the routed wires, so that
# flat on sign-off's extraction, with the partitions' inside them, the skew stays within 0.6 ns. The estimates at global routing read the spread twice as
# wide as the routed wires do, so the leaves are lifted only once routed.
set leaf_skew_target 0.45
# Output streams get hold margin beyond the constraints. Judged flat, with every register of
# both levels, their hold came out at this pad plus about 0.04 ns, and their setup at the slow
# corner above 1 ns (release 1.3 padded 0.35 ns and missed flat setup by 0.076 ns). The pad keeps
# flat hold near 0.2 ns, over the 0.03 ns margin, for a metal-only change's reroutes.
set output_hold_pad 0.15
set output_hold_clock core_clk
set output_hold_ports {out0_* out1_* out2_* out3_*}
set hold_margin 0.1

# routing
set trunk_rule clock_trunk
set trunk_layers Metal4-TopMetal1
set trunk_min_length 40.0
set route_top_layer TopMetal1
# 0.02 left four scan-input hold paths at -0.014 ns at sign-off's fast corner
# the slew repair after routing keeps the same margin as the earlier repairs
set routed_design_args [list -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin]
# The correlation of the top (checks document, Correlation with sign-off) read sign-off's
# transitions up to 1.249 times the router's on clock pins and 1.117 times on data pins, over the
# kit's 1.21 and 1.105, so the top's routed repairs aim lower.
set signoff_rc_ratio 1.25
set routed_clock_slew [expr {($clock_transition_limit - $clock_transition_reserve) / $signoff_rc_ratio}]
set signoff_data_rc_ratio 1.12
set routed_data_slew [expr {$data_transition_margin / $signoff_data_rc_ratio}]
set routed_max_slew $routed_data_slew
# Sign-off holds register clock pins to 150 ps at the typical corner. A leaf of the accumulator's
# term registers, stretched across two bands, read 172 ps there; its pins read 0.225 ns at the slow
# corner on the router's extraction (0.765 of that at typical), so register pins are held to 0.18.
set routed_register_clock_slew 0.18
# On the router's extraction with 0.05 ns the bank1 address hold came out at +0.019 ns at sign-off's
# fast corner, 0.031 ns short of the margin, beyond the 0.026 ns of the correlation's 20 worst.
set routed_hold_margin 0.08
# hold cells whose slack, less their delay, keeps the routed margin and this guard go after routing
set recover_hold_cells 1
set hold_recovery_guard 0.05
# wire length that one unit of a tie tree's buffer drives, um
set tie_tree_reach 200.0
# hold pad of the core chains' scan inputs (chains 0 to 24) after routing, ns
set scan_input_hold_pad 0.1
set scan_input_hold_chains 25
# The router's extraction read the top's slow-corner setup up to 0.099 ns better than sign-off at
# release 1.3's 20 worst endpoints, and 0.133 ns at the fit engine's worst path of release 1.4's
# first layout, which the margin of 0.1 ns left at -0.026 ns.
set routed_setup_margin 0.2
# Metal3 keeps more of its capacity here than in the partition: the bands between the banks
# carry the banks' pins on it. With pairs of banks on one band, 0.5 overflowed at the bands' ends
# by some 800 tracks; with a band for each bank it leaves no edge beyond its free tracks (make
# band-test), and 0.3 keeps the margin.
set layer_adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# metal-only change
# a gate takes a spare of another kind (a NAND2 from an AND-OR with one input tied, say) only
# where that lies this much nearer than a plain one
set eco_substitute_penalty 60.0
