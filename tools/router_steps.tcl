# steps that only the placer and router of tools.mk offers, under neutral names for flow/

proc keep_net_on_layers {net layers min_length} {
  set_net_routing -layers $layers -min_length $min_length $net
}

proc repair_after_routing {hold_margin rcx_rules bottom_layer top_layer {design_args {}} {setup_margin 0}} {
  set extra {}
  if {[llength $design_args] > 0} {
    lappend extra -design_args $design_args
  }
  repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin -extract_args [list -ext_model_file $rcx_rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer] {*}$extra
}

proc even_out_clock_tree {max_skew max_slew} {
  repair_clock_tree -max_skew $max_skew -max_slew $max_slew
}

# a metal-only change: antenna violations are cured with metal bridges, never with new cells
proc route_metal_only {bottom_layer top_layer drc_report} {
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $drc_report -verbose 1 -bridge_antennas
}
