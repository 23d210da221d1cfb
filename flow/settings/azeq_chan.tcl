set partitions {}

# floorplan
set target_utilization 0.53
set die_height 450.0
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

# power grid
set grid_pin_layers TopMetal1
set rail_width 0.44
set metal5_width 2.2
set metal5_pitch [expr {10 * $row_height}]
set metal5_offset $row_height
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
set scan_strip_width 20.0
set sync_first_stages {*_sync.stage1*}

# placement
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set place_density 0.62
set timing_driven 1
set routability_driven 1
set setup_margin 0.0
