define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# the sram supply pins run upright on Metal4, so Metal5 crosses them closely
define_pdn_grid -name sram -macro -cells $sram_cell -halo [list $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid sram -layer Metal5 -width $macro_metal5_width -pitch $macro_metal5_pitch -offset $macro_metal5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
