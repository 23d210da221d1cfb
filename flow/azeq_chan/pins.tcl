set west {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq $clock_port} {
    continue
  }
  set side east
  foreach pattern $west_pins {
    if {[string match $pattern $name]} {
      set side west
    }
  }
  lappend $side $name
}
puts "pins: [llength $west] west, [llength $east] east"

# core_clk enters mid-height so the partition trunk starts at its centre
set clock_y [expr {round(($die_height / 2.0) / 0.42) * 0.42}]
place_pin -pin_name $clock_port -layer $pin_layer_horizontal -location [list 0 $clock_y] -force_to_die_boundary

set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*

# keep the west pins clear of the edge beside the first macro
set macro_bottom $core_ury
foreach inst $macros {
  set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin] / double($dbu))}]
}
set blocked_from [expr {$macro_bottom - $macro_halo_y}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude left:$blocked_from-$die_height -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks
