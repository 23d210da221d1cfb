# the height is set by the partition stack, so only the width follows the area
set core_lly [expr {ceil($core_margin / $row_height) * $row_height}]
set row_count [expr {int(floor(($die_height - $core_lly - $core_margin) / $row_height))}]
set core_ury [expr {$core_lly + $row_count * $row_height}]
set core_llx [expr {ceil($core_margin / $site_width) * $site_width}]
set core_width [expr {$placed_area / ($target_utilization * ($core_ury - $core_lly))}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# The outline was frozen at release 1.2 and the top is built round it, so a later RTL keeps it
# and moves the starting utilization instead. The floorplan check holds that within its tolerance.
if {$die_width ne ""} {
  set core_width [expr {$die_width - 2 * $core_llx}]
}
set core_urx [expr {$core_llx + $core_width}]
set die_width [expr {$core_urx + $core_llx}]
