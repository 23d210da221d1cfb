# core_clk at the lowest west position and core_rst_n at the west end of the south edge
place_pin -pin_name $clock_port -layer $pin_layer_horizontal -location [list 0 [expr {$south_margin / 2.0}]] -force_to_die_boundary
place_pin -pin_name $reset_port -layer $pin_layer_vertical -location [list [expr {$west_margin / 2.0}] 0] -force_to_die_boundary

# each input faces the pin that it feeds on its partition
set outputs [dict create]
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in [list $clock_port $reset_port]} {
    continue
  }
  if {[regexp {^in(\d+)_(.*)$} $name -> index pin]} {
    set target [[$block findInst $partition_prefix$index] findITerm in_$pin]
    set box [$target getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
  } elseif {[regexp {^out(\d+)_} $name -> index]} {
    dict lappend outputs $index $name
  } else {
    lappend south $name
  }
}

# outputs leave at the height of their partition, ring and test ports under the column
dict for {index names} $outputs {
  set box [[$block findInst $partition_prefix$index] getBBox]
  set_io_pin_constraint -pin_names $names -region right:[expr {[$box yMin] / $dbu}]-[expr {[$box yMax] / $dbu}]
}
set_io_pin_constraint -pin_names $south -region bottom:$column_llx-$column_urx
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks
