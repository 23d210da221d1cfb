set repair_stage 1
source flow/load.tcl
source flow/clock_nets.tcl
read_db $build/antenna.odb
set_dont_use $dont_use_cells
read_wire_model
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
rule_trunks

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $build/reports/detailed_route_drc.rpt -verbose 1

write_db $build/detailed_route.odb
write_def $build/detailed_route.def
