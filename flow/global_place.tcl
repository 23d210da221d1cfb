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

# Global placement pulled 44 of the ring's registers 1.1 mm north, past the banks, to the core
# logic that reads them, which spread the gated ring clock nets over the banks. The group's
# cells on the smaller side of the lowest memory's halo therefore join the middle height of the
# larger side, so the crossing's data wires cross the banks instead of a clock net.
set gathered {}
foreach pattern $gathered_cells {
  foreach cell [get_cells $pattern] {
    lappend gathered [sta::sta_to_db_inst $cell]
  }
}
if {[llength $gathered] > 0} {
  set limit [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $sram_cell ? [[$inst getBBox] yMin] : [continue]}}]]
  set limit [expr {$limit - [ord::microns_to_dbu $macro_halo_y]}]
  set above [lmap inst $gathered {expr {[[$inst getBBox] yMax] > $limit ? $inst : [continue]}}]
  set below [lmap inst $gathered {expr {[[$inst getBBox] yMax] > $limit ? [continue] : $inst}}]
  if {[llength $below] >= [llength $above]} {
    set kept $below
    set moved $above
  } else {
    set kept $above
    set moved $below
  }
  set heights [lsort -integer [lmap inst $kept {lindex [$inst getLocation] 1}]]
  set middle [lindex $heights [expr {[llength $heights] / 2}]]
  foreach inst $moved {
    $inst setLocation [lindex [$inst getLocation] 0] $middle
  }
  puts [format "gathered: %d of %d cells on the other side of %.1f um moved to %.1f um" [llength $moved] \
    [llength $gathered] [ord::dbu_to_microns $limit] [ord::dbu_to_microns $middle]]
}

# Global placement put the accumulator's capture gate beside the logic of its enable, 600 um
# north of the centroid of its 153 registers, so its whole subtree started far off, the routed
# clock repair slowed it, and its registers arrived last and had every other leaf lifted. Each
# clock gate that stands further than the least trunk length from the centroid of the
# registers it clocks goes to that centroid; its enable, a path of a full cycle, runs the
# distance instead.
if {[info exists gather_clock_gates] && $gather_clock_gates} {
  set reach [ord::microns_to_dbu $trunk_min_length]
  set moved 0
  foreach inst [$block getInsts] {
    set gate 0
    foreach pattern $clock_gate_masters {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        set gate 1
      }
    }
    if {!$gate} {
      continue
    }
    set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}}] 0]
    if {$output eq ""} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$inst getLocation] gate_x gate_y
    if {abs($x - $gate_x) + abs($y - $gate_y) > $reach} {
      puts [format "clock gate %s moved %.1f um to the centroid of its %d loads" [$inst getName] \
        [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]] [llength $xs]]
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "clock gates: $moved moved to their loads"
}

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $build/global_place.odb
write_def $build/global_place.def
