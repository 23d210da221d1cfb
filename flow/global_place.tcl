source flow/load.tcl
read_db $build/pdn.odb
set_dont_use $dont_use_cells
read_wire_model
source flow/read_constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

buffer_ports -buffer_cell $port_buffer

# a port buffer joins the region of its loads, or the placer would keep it out
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    set output [lindex [lmap term [$buffer getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      set group [[$load getInst] getGroup]
      if {$group ne "NULL" && $load ne $output} {
        $group addInst $buffer
        break
      }
    }
  }
}

set options [list -density $place_density]
if {$timing_driven} {
  lappend options -timing_driven
}
if {$routability_driven} {
  lappend options -routability_driven
}
global_placement {*}$options

source flow/macro_registers.tcl
place_macro_output_registers $block $sram_cell [expr {[ord::microns_to_dbu $macro_halo_y] + [ord::microns_to_dbu 1.0]}] sg13g2_buf_*

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $build/global_place.odb
write_def $build/global_place.def
