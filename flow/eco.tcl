set repair_stage 1
source flow/load.tcl
source flow/clock_nets.tcl
read_db $build/detailed_route.odb
set_dont_use $dont_use_cells
read_wire_model
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
# Judged flat, the partitions' registers put the mean clock arrival that the port budgets count
# from later than the top's own registers do, and a scan input missed hold by 0.052 ns there. The
# routed repair therefore pads the core chains' scan inputs, as the output streams are padded.
proc pad_scan_input_hold {} {
  if {![info exists ::scan_input_hold_pad] || $::scan_input_hold_pad <= 0} {
    return
  }
  set ports {}
  for {set chain 0} {$chain < $::scan_input_hold_chains} {incr chain} {
    lappend ports {*}[get_ports "scan_in\[$chain\]"]
  }
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$::scan_input_hold_pad}] $ports
}
pad_scan_input_hold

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

# Hold cells were added against the skew of the estimates before routing, which the routed
# balance and lifts have since taken out. A hold cell whose worst hold slack, less its own delay,
# keeps the routed margin and a guard goes, one cell a chain and none behind an input port, and
# the repair below puts back any that the extracted wires still need.
proc remove_spare_hold_cells {spef margin guard route_args} {
  read_extraction $spef
  set selected {}
  set chosen [dict create]
  set candidates {}
  foreach cell [get_cells -quiet hold*] {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $inputs] != 1 || [llength $output] != 1} {
      continue
    }
    set slack [get_property $output slack_min]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    set delay 0
    foreach edge {rise fall} {
      set in_arrival [get_property $inputs arrival_min_$edge]
      set out_arrival [get_property $output arrival_min_$edge]
      if {$in_arrival ne "" && $out_arrival ne "" && $in_arrival ne "INF" && $out_arrival ne "INF"} {
        set delay [expr {max($delay, $out_arrival - $in_arrival)}]
      }
    }
    if {$slack - $delay < $margin + $guard} {
      continue
    }
    # An input port's budget follows the tree's mean arrival, which flat timing reads otherwise,
    # and a scan input that lost its hold cell here missed hold by 0.059 ns judged flat.
    set path [find_timing_paths -through $output -path_delay min]
    if {[llength $path] == 1 && [llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]] > 0} {
      continue
    }
    lappend candidates [list $slack [get_full_name $cell]]
  }
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    set inst [sta::sta_to_db_inst [get_cells [lindex $candidate 1]]]
    set input_net NULL
    set output_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      }
    }
    if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]] > 0} {
      continue
    }
    # one cell a chain: neither its driver nor a load may go in the same round
    set neighbours [lmap iterm [concat [$input_net getITerms] [$output_net getITerms]] {$iterm getInst}]
    set touches 0
    foreach neighbour $neighbours {
      if {$neighbour ne $inst && [dict exists $chosen [$neighbour getName]]} {
        set touches 1
      }
    }
    if {$touches} {
      continue
    }
    dict set chosen [$inst getName] 1
    lappend selected [list $inst $input_net $output_net]
  }
  if {[llength $selected] == 0} {
    puts "hold cells: none to take out"
    return 0
  }
  global_route -start_incremental
  set changed {}
  foreach entry $selected {
    lassign $entry inst input_net output_net
    set loads [lmap iterm [$output_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input_net
      lappend changed [$iterm getInst]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  set changed [lsort -unique $changed]
  set changed [lmap inst $changed {expr {[catch {$inst getName}] ? [continue] : $inst}}]
  eco_route $changed $route_args
  puts "hold cells: [llength $selected] of [llength $candidates] with slack to spare taken out"
  return [llength $selected]
}

# Constant nets have no slew in the timer, so its repairs leave the buffers behind tie cells as
# they are, but sign-off judges the slew at their loads: a buf_1 on 738 um of a tie net read
# 1.03 ns at the slow corner. Each buffer or inverter of a tie tree gets a size of at least one
# unit for each reach of its net's wire.
proc strengthen_tie_trees {reach route_args} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set stack {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend stack [$iterm getNet]
        }
      }
    }
  }
  set changed {}
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(?:buf|inv)_\d+$} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend stack [$output getNet]
          }
        }
      }
      if {![$iterm isOutputSignal] || ![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [[$inst getMaster] getName] -> family size]} {
        continue
      }
      set wire [$net getWire]
      set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($dbu)}]
      set wanted $size
      while {$wanted < 16 && $wanted * $reach < $length} {
        set wanted [expr {$wanted * 2}]
      }
      if {$wanted > $size} {
        lappend changed [list $inst ${family}_$wanted]
      }
    }
  }
  if {[llength $changed] == 0} {
    puts "tie trees: no driver to raise"
    return 0
  }
  global_route -start_incremental
  foreach entry $changed {
    lassign $entry inst master
    replace_cell [$inst getName] $master
  }
  eco_route [lmap entry $changed {lindex $entry 0}] $route_args
  puts "tie trees: [llength $changed] drivers raised"
  return [llength $changed]
}

# The last hold and slew misses show only on extracted wires. The budgets are taken again from
# the tree as it now stands. scan_en is freed here too, so its tree's slew is judged on them: it
# reached 0.945 ns against 0.8 at sign-off while held at 0.
source flow/read_constraints.tcl
pad_scan_input_hold
unset_case_analysis [get_ports $repair_free_ports]
if {$routed_max_slew ne ""} {
  set_max_transition $routed_max_slew [current_design]
}
use_kit_resistance
if {[info exists recover_hold_cells] && $recover_hold_cells} {
  remove_spare_hold_cells $spef $routed_hold_margin $hold_recovery_guard $route_args
}
if {[info exists tie_tree_reach]} {
  strengthen_tie_trees $tie_tree_reach $route_args
}
repair_hold {repair_after_routing $routed_hold_margin $rcx_rules $route_bottom_layer $route_top_layer $routed_design_args $routed_setup_margin} $routed_hold_margin

# With those ports free, the repair also times their test paths against the function clock,
# which miss by up to 6 ns and hid a 0.07 ns miss into the memories' enables. Setup and hold are
# therefore repaired once more with the function mode's case analysis. Reading the constraints
# puts the data transition limit back to the 0.8 ns of the long-life setup, so the routed limit
# is set again.
source flow/read_constraints.tcl
pad_scan_input_hold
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
