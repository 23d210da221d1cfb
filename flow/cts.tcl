set repair_stage 1
source flow/load.tcl
source flow/clock_nets.tcl
read_db $build/place.odb
set_dont_use $dont_use_cells
read_wire_model
source flow/read_constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

root_at_ports
detailed_placement

set detached_macro_clocks {}
if {$detach_macro_clocks} {
  set detached_macro_clocks [detach_macro_clocks]
}

# IHP's fanout limit of 8 binds the leaves too
set_cts_config -sink_clustering_size $cts_cluster_size -apply_ndr none
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -apply_ndr none
set ::clock_tree_built 1
attach_macro_clocks $detached_macro_clocks $cts_cluster_size
gather_far_macro_clocks $macro_clock_reach $cts_cluster_size
stretch_short_trunks
balance_partitions {estimate_parasitics -placement}
strengthen_clock_drivers -placement $clock_slew_target 3
fence_new_logic
detailed_placement

# the port budgets count from the mean clock arrival, which the tree now sets
source flow/read_constraints.tcl
estimate_parasitics -placement
report_clock_latency -digits 3
repair_timing -setup -setup_margin $setup_margin
repair_hold {repair_timing -hold -hold_margin $hold_margin} $hold_margin
fence_new_logic
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage cts
source flow/report.tcl
source flow/clock_report.tcl

write_db $build/cts.odb
write_def $build/cts.def
