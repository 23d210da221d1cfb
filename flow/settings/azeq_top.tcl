set partitions {azeq_chan}

# floorplan
set target_utilization 0.52
set core_margin 2.0
set west_margin 40.0
set south_margin 40.0
set partition_channel 30.0
set column_gap 40.0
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

# banks in the column, south to north; each pair faces a shared logic band
set bank_pattern u_acc*u_bank*
set bank_orientations {MX R0 MX R0 MX}
set bank_band 60.0
set bank_group_gap 40.0
set macro_halo_x 10.0
set macro_halo_y 15.0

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
set scan_strip_width 20.0
set sync_first_stages {*_sync.stage1*}

# placement
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
set place_density 0.60
set timing_driven 1
set routability_driven 1
set setup_margin 0.0
