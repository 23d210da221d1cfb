set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set stage $::env(STAGE)
set build $build_root/$level
source flow/settings/kit.tcl
source flow/settings/$level.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach partition $partitions {
  read_lef $build_root/$partition/abstract/$partition.lef
}
read_def $build/$stage.def

save_image -width $picture_width $build/$stage.png
