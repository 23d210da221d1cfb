set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set build $build_root/$level
source flow/settings/kit.tcl
source flow/settings/$level.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach partition $partitions {
  read_lef $build_root/$partition/abstract/$partition.lef
}
read_def $build/place.def

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Layers/*" visible false
foreach layer {Metal5 TopMetal1 TopMetal2} {
  gui::set_display_controls "Layers/$layer" visible true
}
save_image -width 2400 $build/place.png
