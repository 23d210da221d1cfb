source flow/load.tcl

read_verilog $::env(NETLIST)
link_design $level
set_dont_use $dont_use_cells
read_wire_model
source flow/read_constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# cell area with scan flops
set cell_area 0.0
set macro_area 0.0
set scan_extra 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    set scan_extra [expr {$scan_extra + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set placed_area [expr {$cell_area + $scan_extra + $macro_area}]
puts [format "area: cells %.0f um2, scan extra %.0f um2, macros %.0f um2, total %.0f um2" \
  $cell_area $scan_extra $macro_area $placed_area]

source flow/$level/outline.tcl

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/$level/macros.tcl
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# the halos are blockages too, because global placement does not look at the rows
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {max([$box xMin] / double($dbu) - $macro_halo_x, [$core xMin] / double($dbu))}]
  set y1 [expr {max([$box yMin] / double($dbu) - $macro_halo_y, [$core yMin] / double($dbu))}]
  set x2 [expr {min([$box xMax] / double($dbu) + $macro_halo_x, [$core xMax] / double($dbu))}]
  set y2 [expr {min([$box yMax] / double($dbu) + $macro_halo_y, [$core yMax] / double($dbu))}]
  create_blockage -region [list $x1 $y1 $x2 $y2]
}

source flow/$level/pins.tcl
source flow/$level/regions.tcl

puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um" \
  $die_width $die_height [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

write_db $build/floorplan.odb
write_def $build/floorplan.def
