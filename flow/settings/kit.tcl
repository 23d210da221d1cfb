set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_lef $sram_dir/lef/$sram_cell.lef

# corner name, cell library, sram library
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib}
  typ  {sg13g2_stdcell_typ_1p20V_25C.lib RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib}
}
set placement_corner slow

set rc_script $platform_dir/setRC.tcl
set site CoreSite
set row_height 3.78
set site_width 0.48

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set port_buffer sg13g2_buf_4

set threads 4

# plain flop and its scan twin
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
