set partitions {}

# floorplan
# The top is 4 h + 170 um high (south and north margins, three channels) and 170 um plus the
# partition and column widths wide. The partition takes 690,415 um2 at 0.53 over its core
# height and the column 952,673 um2 at 0.52 over the top's. At h = 498 um these are 2,656 um
# and 851 um, so the top is 3,679 x 2,162 um (1.70:1). A row more or less moves it by 0.01.
set target_utilization 0.53
# Release 1.4 keeps the later stages of the delay banks as plain flip-flops inside the outline
# pinned at release 1.2, which takes the starting utilization to 0.518: a miss of the floorplan
# target, accepted and listed in the release notes.
set utilization_waiver {0.518 later stages of the delay banks are plain flip-flops in the outline pinned at release 1.2}
set die_height 498.0
# outline of release 1.2, kept since
set die_width 2655.84
set core_margin 2.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set west_pins {in_* core_clk}
set clock_port core_clk

# macros west to east along the north edge, pins facing south
set macro_slots {
  *u_delay128* 10.0
  *u_delay64*  745.0
}
set macro_orientation R0
set macro_halo_x 10.0
set macro_halo_y 20.0

# registers of the regions under the macros; the rest is placed east of them
set regions {
  west   {beat_* u_framing.* u_fft.u_stage1.* u_fft.u_stage2.*}
  middle {u_fft.u_stage3.* u_fft.u_stage4.* u_fft.u_twiddle1.*}
}
set max_region_density 0.65
set gathered_cells {}
set fence_region {}
set kept_regions {}
set reset_pin core_rst_n
# planned trees for the reset and the scan enable, each a buffer to 8 loads at most
set reset_tree_fanout 8
set reset_tree_cells {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}
set scan_tree_fanout 8
set scan_tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}

# power grid
set grid_pin_layers TopMetal1
set rail_width 0.44
set topmetal1_width 2.2
set topmetal1_pitch 75.6
set topmetal1_offset 13.6
set macro_metal5_width 2.2
set macro_metal5_pitch 20.0
set macro_metal5_offset 4.0

# scan
set scan_enable_port scan_en
set scan_chains {
  core_clk {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3] scan_in[4] scan_out[4]}
}
set max_chain_length 1000
# scan outputs gated by test_mode; the partition's are gated at the top
set test_mode_port test_mode
set scan_out_gate ""
# held by case analysis in both modes, so freed for the slew repairs
set repair_free_ports $scan_enable_port
set scan_strip_width 20.0
# the delay banks' gates, whose trees are balanced only coarsely against each other
set scan_group_gates {*g_banked*}
set scan_shift_registers {*g_banked.u_delay.bank*}
set sync_first_stages {*_sync.stage1*}

# spare cells
# With the kit's stagger, the spare groups left the partition 4,065 um2 over its area without
# them (a setup repair of 389 buffers at global routing, and 449 more fanout buffers), 2,034 um2
# over the area goal. The other stagger kept the growth to 732 um2.
set spare_stagger {0.75 0.25}

# placement
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5
set place_density 0.62
set timing_driven 1
set routability_driven 1
# the partition gains about 1.2 ns from setup repair at placement
set placement_setup_repair 1
# The flow's final timing is sign-off's since release 1.3, but the SRAM read paths still move by
# up to 0.2 ns between the routing estimate and the routed layout (a margin of 0.05 ns left
# -0.058 ns at one macro output), so repair keeps 0.15 ns in hand.
set setup_margin 0.15

# clock tree
set clock_ports {core_clk}
set cts_cluster_size 8
set detach_macro_clocks 0
set cts_max_skew 0.25
set clock_slew_target $routed_clock_slew
set clock_root_buffer sg13g2_buf_16
set root_reach 100.0
set balance_buffer sg13g2_buf_4
set balance_spacing 60.0
set balance_tolerance 0.05
set balance_rounds 12
set output_hold_pad 0.0
# The later stages of the delay banks are plain flops fed straight from the stage before, about
# 1,500 paths whose hold slack lies under 0.1 ns; a margin of 0.1 ns took a buffer for each.
# The flow's final timing is sign-off's, and the routed repair keeps its own margin, so the
# earlier repairs keep only what placement and routing estimates miss.
set hold_margin 0.03
set macro_hold_margin 0.1

# routing
set trunk_rule clock_trunk
set trunk_layers Metal4-Metal5
set trunk_min_length 40.0
set route_top_layer Metal5
set routed_design_args {}
set routed_max_slew $routed_data_slew
set routed_hold_margin 0.04
# the router's extraction reads the partition's slow-corner setup up to 0.104 ns better than
# sign-off (Correlation with sign-off, in the checks document)
set routed_setup_margin 0.1
