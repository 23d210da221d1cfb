source flow/load.tcl
source flow/reset_tree.tcl
read_db $build/scan_stitch.odb
set_dont_use $dont_use_cells
read_wire_model
source flow/read_constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The regions have done their work in global placement, and new buffers join none. The fences
# of the top stay.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[$group getName] ni $kept_regions} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[$region getName] ni $kept_regions} {
    odb::dbRegion_destroy $region
  }
}

# The chains reached the scan inputs after the ports were buffered, so those get their buffers
# here, and hold repair can pad behind them.
foreach {clock ports} $scan_chains {
  foreach {scan_in scan_out} $ports {
    set name [regsub -all {[][]} $scan_in _]
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports $scan_in]] \
      -buffer_name ${name}buffer -net_name ${name}net
  }
}

# The partitions' reset pins get a branch of their own at the root of the synchronized reset, so
# the repairs do not hang them deep in the tree of the top's own reset pins.
set reset_loads [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $partitions ? [$inst findITerm $reset_pin] : [continue]}}]
if {[llength $reset_loads] > 0} {
  set driver [lindex [lmap term [[[lindex $reset_loads 0] getNet] getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
  while {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set driver [lindex [lmap term [[$input getNet] getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
  }
  set branch [odb::dbInst_create $block [[ord::get_db] findMaster $reset_branch_buffer] partition_reset_branch]
  set branch_net [odb::dbNet_create $block partition_reset_branch_net]
  [$branch findITerm A] connect [$driver getNet]
  [$branch findITerm X] connect $branch_net
  foreach load $reset_loads {
    $load disconnect
    $load connect $branch_net
  }
  lassign [[$driver getInst] getLocation] x y
  $branch setLocation $x $y
  $branch setPlacementStatus PLACED
  puts "partition resets: branch at [[$driver getInst] getName]"
  if {$reset_tree_fanout > 0} {
    build_reset_tree [$driver getNet] [list partition_reset_branch] $reset_tree_fanout $reset_tree_cells
  }
}

# A partition's reset port and its scan enable each drive every register. Repair buffers them
# in chains and inverter pairs, about 40% more cells than a planned tree of the fanout limit.
if {[llength $partitions] == 0} {
  foreach {port fanout cells prefix trunks} [list \
      $reset_pin $reset_tree_fanout $reset_tree_cells reset_tree reset_trunks \
      $scan_enable_port $scan_tree_fanout $scan_tree_cells scan_tree ""] {
    if {$fanout == 0} {
      continue
    }
    # the tree starts behind the port's buffer; the scan enable has none, its root buffer serves
    set root [[$block findBTerm $port] getNet]
    set keep {}
    foreach term [$root getITerms] {
      if {[$term isInputSignal] && [string match $port_buffer [[[$term getInst] getMaster] getName]]} {
        set keep [list [[$term getInst] getName]]
        set root [[[$term getInst] findITerm X] getNet]
      }
    }
    build_reset_tree $root $keep $fanout $cells $prefix $trunks 1
  }
}

if {$tie_group_pins > 0} {
  source flow/tie_groups.tcl
  group_macro_ties $tie_group_pins $tie_group_span
}

# scan_en is held at 0 in function, which would leave its net unbuffered: free it for the repair
estimate_parasitics -placement
unset_case_analysis [get_ports $repair_free_ports]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
source flow/read_constraints.tcl
global_connect
fence_new_logic
detailed_placement

# Setup repair where the level's settings ask for it. At the top the clock tree stage repairs
# on the tree's real arrivals instead: the router's repair at this stage there, taken back after
# its full timing came out worse, left 8.35 ns of slow buffers on prm_load into u_chan3 behind it,
# from -0.10 ns before it, and a design repair after it did not mend them.
if {$placement_setup_repair} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
  global_connect
  fence_new_logic
  detailed_placement
}
check_placement -verbose
set stage place
source flow/check_layout.tcl

estimate_parasitics -placement
source flow/report.tcl

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
