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
