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

# The last hold and slew misses show only on extracted wires. scan_en is freed here too, so its
# tree's slew is judged on them: it reached 0.945 ns against 0.8 at sign-off while held at 0.
unset_case_analysis [get_ports $repair_free_ports]
if {$routed_max_slew ne ""} {
  set_max_transition $routed_max_slew [current_design]
}
use_kit_resistance
repair_after_routing $routed_hold_margin $rcx_rules $route_bottom_layer $route_top_layer $routed_design_args

write_db $build/detailed_route.odb
write_def $build/detailed_route.def
