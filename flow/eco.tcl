set repair_stage 1
source flow/load.tcl
source flow/clock_nets.tcl
read_db $build/detailed_route.odb
set_dont_use $dont_use_cells
read_wire_model
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set route_args [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $build/reports/eco_drc.rpt -verbose 1]
set spef $build/eco.spef

# cells and wires before the change, for the summary
proc layout_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set wires [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    dict set wires [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  }
  return [list $cells $wires]
}
lassign [layout_snapshot] cells_before wires_before

# clock pins, then the partitions' balance, each on extracted wires
set clock_changes [repair_routed_clocks $spef $route_args]
set balance_buffers [balance_partitions [list read_extraction $spef] $route_args]
if {$balance_buffers != 0} {
  incr clock_changes [repair_routed_clocks $spef $route_args]
}
if {$leaf_skew_target > 0} {
  set lifted [lift_early_leaves [list read_extraction $spef] $leaf_skew_target $balance_rounds $route_args]
  if {$lifted > 0} {
    incr balance_buffers $lifted
    incr clock_changes [repair_routed_clocks $spef $route_args]
  }
}

# The last hold and slew misses show only on extracted wires. The budgets are taken again from
# the tree as it now stands. scan_en is freed here too, so its tree's slew is judged on them: it
# reached 0.945 ns against 0.8 at sign-off while held at 0.
source flow/read_constraints.tcl
unset_case_analysis [get_ports $repair_free_ports]
if {$routed_max_slew ne ""} {
  set_max_transition $routed_max_slew [current_design]
}
use_kit_resistance
repair_hold {repair_after_routing $routed_hold_margin $rcx_rules $route_bottom_layer $route_top_layer $routed_design_args $routed_setup_margin} $routed_hold_margin

# With those ports free, the repair also times their test paths against the function clock,
# which miss by up to 6 ns and hid a 0.07 ns miss into the memories' enables. Setup and hold are
# therefore repaired once more with the function mode's case analysis. Reading the constraints
# puts the data transition limit back to the 0.8 ns of the long-life setup, so the routed limit
# is set again.
source flow/read_constraints.tcl
if {$routed_max_slew ne ""} {
  set_max_transition $routed_max_slew [current_design]
}
repair_hold {repair_after_routing $routed_hold_margin $rcx_rules $route_bottom_layer $route_top_layer $routed_design_args $routed_setup_margin} $routed_hold_margin

# the repairs route again, so the clock pins are judged once more and repaired behind any change
if {[repair_routed_clocks $spef $route_args] > 0} {
  repair_hold {repair_after_routing $routed_hold_margin $rcx_rules $route_bottom_layer $route_top_layer $routed_design_args $routed_setup_margin} $routed_hold_margin
  lassign [clock_pins_over $routed_clock_slew] worst worst_pin drivers
  puts [format "routed clocks after repair: worst clock pin %.3f ns at %s" $worst $worst_pin]
}
puts "eco: $clock_changes clock drivers changed, $balance_buffers balance buffers"

# summary of the change
lassign [layout_snapshot] cells_after wires_after
set counts [dict create added 0 removed 0 resized 0 moved 0]
dict for {name after} $cells_after {
  if {![dict exists $cells_before $name]} {
    dict incr counts added
    continue
  }
  set before [dict get $cells_before $name]
  if {[lindex $before 0] ne [lindex $after 0]} {
    dict incr counts resized
  }
  if {[lrange $before 1 2] ne [lrange $after 1 2]} {
    dict incr counts moved
  }
}
dict for {name before} $cells_before {
  if {![dict exists $cells_after $name]} {
    dict incr counts removed
  }
}
set rerouted 0
set length_before 0
set length_after 0
dict for {name after} $wires_after {
  set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : 0}]
  if {$before != $after} {
    incr rerouted
    incr length_before $before
    incr length_after $after
  }
}
set dbu [[ord::get_db_block] getDefUnits]
set summary [open $build/reports/eco.rpt w]
puts $summary [format "cells added    %d" [dict get $counts added]]
puts $summary [format "cells removed  %d" [dict get $counts removed]]
puts $summary [format "cells resized  %d" [dict get $counts resized]]
puts $summary [format "cells moved    %d" [dict get $counts moved]]
puts $summary [format "nets rerouted  %d, %.0f um of wire before and %.0f um after" $rerouted \
  [expr {$length_before / double($dbu)}] [expr {$length_after / double($dbu)}]]
puts $summary [format "clock drivers changed %d, balance buffers %d" $clock_changes $balance_buffers]
close $summary

write_db $build/eco.odb
write_def $build/eco.def
