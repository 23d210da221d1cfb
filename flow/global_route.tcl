set repair_stage 1
source flow/load.tcl
source flow/clock_nets.tcl
read_db $build/cts.odb
set_dont_use $dont_use_cells
read_wire_model
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# A partition's abstract carries no antenna values, so each of its inputs and each gate that it
# drives gets a diode beside it before the wires are laid.
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $partitions} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set targets [list $iterm]
    } else {
      set targets [lmap load [$net getITerms] {expr {[$load isInputSignal] && [$load getInst] ne $inst ? $load : [continue]}}]
    }
    foreach target $targets {
      set name [format "antenna_%s_%s" [[$target getInst] getName] [[$target getMTerm] getName]]
      set name [string map {. _ / _ [ _ ] _ \\ _ $ _} $name]
      if {[$block findInst $name] ne "NULL"} {
        continue
      }
      set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_cell] $name]
      set box [$target getBBox]
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
}
if {$diodes > 0} {
  puts "partition pins: $diodes diodes"
  global_connect
  fence_new_logic
  detailed_placement
}

# routing capacity and the trunk rule
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
rule_trunks

global_route -congestion_report_file $build/reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# the routes move the tree's arrivals and edges, so the tree is evened out and balanced again
even_out_clock_tree $cts_max_skew $clock_slew_target
balance_partitions {estimate_parasitics -global_routing}
strengthen_clock_drivers -global_routing $clock_slew_target 3

# Repair on the routed estimate, then route again. Delay cells into the memories' data pins broke
# their slew limit, and mending the slew then broke hold, so hold is repaired once more behind it.
# scan_en is held at 0 in function, which hides its tree from the repair: it is freed for the
# first slew repair, since sign-off judges its slew on extracted wires.
unset_case_analysis [get_ports $repair_free_ports]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
source flow/read_constraints.tcl
repair_timing -setup -setup_margin $setup_margin
repair_hold {repair_timing -hold -hold_margin $hold_margin} $hold_margin
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_hold {repair_timing -hold -hold_margin $hold_margin} $hold_margin
fence_new_logic
detailed_placement
rule_trunks
global_route -congestion_report_file $build/reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing

set stage global_route
source flow/report.tcl
source flow/clock_report.tcl

write_db $build/global_route.odb
write_def $build/global_route.def
