# the column is the placeable core; elsewhere only port buffers, clock buffers and repeaters may go
set stack_top [expr {$south_margin + $partition_count * $partition_height + ($partition_count - 1) * $partition_channel}]
set partition_urx [expr {$west_margin + $partition_width}]
set soft_areas [list \
  [list $core_llx $core_lly $west_margin $core_ury] \
  [list $west_margin $core_lly $column_llx $south_margin] \
  [list $partition_urx $south_margin $column_llx $core_ury] \
  [list $west_margin $stack_top $partition_urx $core_ury] \
  [list $column_urx $core_lly $core_urx $core_ury]]
foreach area $soft_areas {
  create_blockage -region $area -soft
}

# the plain channels between partitions take no cells at all
set y [expr {$south_margin + $partition_height}]
for {set index 1} {$index < $partition_count} {incr index} {
  create_blockage -region [list $west_margin $y $partition_urx [expr {$y + $partition_channel}]]
  set y [expr {$y + $partition_height + $partition_channel}]
}
puts [format "column: %.2f %.2f %.2f %.2f um" $column_llx $core_lly $column_urx $core_ury]

# The soft blockages only steer global placement, and the legalizer and the repairs ignore them,
# so cells pulled toward the partitions' east pins ended in the gap. The top's own logic is
# therefore fenced into the column before each legalization. Global placement closes a region's
# rows to all other cells, so the fence is only recorded here.
odb::dbStringProperty_create $block fence_box [list [expr {round($column_llx * $dbu)}] \
  [expr {round($core_lly * $dbu)}] [expr {round($column_urx * $dbu)}] [expr {round($core_ury * $dbu)}]]

# core reset synchronizer beside the partitions' reset pins, in two rows at the column's west
# edge nearest their mean height
set pin_heights {}
foreach inst $partition_insts {
  set box [[$inst findITerm $reset_pin] getBBox]
  lappend pin_heights [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set reset_height [expr {[tcl::mathop::+ {*}$pin_heights] / [llength $pin_heights]}]

set reset_x1 [expr {round($column_llx * $dbu)}]
set reset_x2 [expr {round(($column_llx + $reset_sync_width) * $dbu)}]
set row_bottoms {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $reset_x1 && [$box xMax] >= $reset_x2} {
    lappend row_bottoms [$box yMin]
  }
}
set row_step [expr {round($row_height * $dbu)}]
set best ""
foreach y $row_bottoms {
  if {[expr {$y + $row_step}] ni $row_bottoms} {
    continue
  }
  set distance [expr {abs($y / double($dbu) + $row_height - $reset_height)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $y]
  }
}
if {$best eq ""} {
  error "no two rows at the column's west edge take the reset synchronizer"
}
set reset_y1 [lindex $best 1]
set reset_region [odb::dbRegion_create $block reset_sync]
$reset_region setRegionType INCLUSIVE
odb::dbBox_create $reset_region $reset_x1 $reset_y1 $reset_x2 [expr {$reset_y1 + 2 * $row_step}]
set reset_group [odb::dbGroup_create $reset_region reset_sync]

# the synchronizer's flops and the test mux behind them
set reset_cells [get_cells $reset_sync_cells]
if {[llength $reset_cells] == 0} {
  error "no cell matches $reset_sync_cells"
}
foreach cell $reset_cells {
  $reset_group addInst [sta::sta_to_db_inst $cell]
}
foreach pin [get_pins -of_objects $reset_cells -filter "direction == output"] {
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set inst [sta::sta_to_db_inst [$load instance]]
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
      $reset_group addInst $inst
    }
  }
}
puts [format "reset synchronizer: %d cells at %.2f %.2f um, reset pins at mean height %.2f um" \
  [llength [$reset_group getInsts]] $column_llx [expr {$reset_y1 / double($dbu)}] $reset_height]
