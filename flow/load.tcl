set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set build $build_root/$level
set sdc_file $::env(SDC)
source flow/settings/kit.tcl
source flow/settings/$level.tcl
set_thread_count $threads
file mkdir $build/reports

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach partition $partitions {
  read_lef $build_root/$partition/abstract/$partition.lef
}

set corner $placement_corner
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set libraries [dict get $corners $corner]
read_liberty $platform_dir/lib/[lindex $libraries 0]
read_liberty $sram_dir/lib/[lindex $libraries 1]
foreach partition $partitions {
  read_liberty $build_root/$partition/abstract/$partition.$corner.lib
}

