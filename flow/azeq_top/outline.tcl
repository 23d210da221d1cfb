# the partition stack sets the height, the column takes the top's own cells and banks
set partition_master [[ord::get_db] findMaster $partitions]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set partition_insts {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $partition_master} {
    lappend partition_insts $inst
  }
}
set partition_count [llength $partition_insts]
set partition_area [expr {$partition_count * $partition_width * $partition_height}]

set die_height [expr {$south_margin + $partition_count * $partition_height \
  + ($partition_count - 1) * $partition_channel + $north_strip}]
set core_lly [expr {ceil($core_margin / $row_height) * $row_height}]
set row_count [expr {int(floor(($die_height - $core_lly - $core_margin) / $row_height))}]
set core_ury [expr {$core_lly + $row_count * $row_height}]
set core_llx [expr {ceil($core_margin / $site_width) * $site_width}]

set column_llx [expr {ceil(($west_margin + $partition_width + $column_gap) / $site_width) * $site_width}]
set column_area [expr {($placed_area - $partition_area) / $target_utilization}]
set area_width [expr {ceil($column_area / ($core_ury - $core_lly) / $site_width) * $site_width}]
set core_urx [expr {$die_width - $core_llx}]
set column_urx [expr {floor(($core_urx - $east_strip) / $site_width + 1e-6) * $site_width}]
set column_width [expr {$column_urx - $column_llx}]
puts [format "column: %.2f um wide in the pinned outline, %.2f um by area at utilization %.2f" \
  $column_width $area_width $target_utilization]

# the banks need their width plus a strip for the output registers beside them
set bank_width [expr {[[[ord::get_db] findMaster $sram_cell] getWidth] / double($dbu)}]
set least_width [expr {ceil(($bank_width + $output_strip) / $site_width) * $site_width}]
if {$column_width < $least_width} {
  error [format "column: %.2f um is narrower than the banks need, %.2f um" $column_width $least_width]
}
puts [format "column: %.2f to %.2f um, %.0f um2 of cells and banks" $column_llx $column_urx [expr {$placed_area - $partition_area}]]
