set repair_stage 1
source flow/load.tcl
read_db $build/global_route.odb
set_dont_use $dont_use_cells
read_wire_model
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_connect
fence_new_logic
detailed_placement
check_placement -verbose

estimate_parasitics -global_routing
set stage antenna
source flow/report.tcl

write_db $build/antenna.odb
write_def $build/antenna.def
