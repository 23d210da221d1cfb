source flow/load.tcl
read_db $build/scan_stitch.odb
set_dont_use $dont_use_cells
source $rc_script
source flow/read_constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# the regions have done their work in global placement, and new buffers join none
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# scan_en is held at 0 in function, which would leave its net unbuffered: free it for the repair
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design
source flow/read_constraints.tcl
global_connect
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
global_connect
detailed_placement
check_placement -verbose
set stage place
source flow/check_layout.tcl

estimate_parasitics -placement
source flow/report.tcl

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
