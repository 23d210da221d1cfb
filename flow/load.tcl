set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set build $build_root/$level
set sdc_file $::env(SDC)
source flow/settings/kit.tcl
source flow/settings/$level.tcl
set_thread_count $threads
source flow/fence.tcl
source $::env(ROUTER_STEPS)
file mkdir $build/reports

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach partition $partitions {
  read_lef $build_root/$partition/abstract/$partition.lef
}

# placement times the slow corner alone; the repairs from the clock tree on see slow and fast
set loaded_corners [list $placement_corner]
if {[info exists ::env(CORNER)]} {
  set loaded_corners [list $::env(CORNER)]
} elseif {[info exists repair_stage]} {
  set loaded_corners $repair_corners
}
set corner [lindex $loaded_corners 0]
set corner_option {}
if {[llength $loaded_corners] > 1} {
  define_corners {*}$loaded_corners
}
foreach loaded $loaded_corners {
  if {[llength $loaded_corners] > 1} {
    set corner_option [list -corner $loaded]
  }
  set libraries [dict get $corners $loaded]
  read_liberty {*}$corner_option $platform_dir/lib/[lindex $libraries 0]
  read_liberty {*}$corner_option $sram_dir/lib/[lindex $libraries 1]
  foreach partition $partitions {
    read_liberty {*}$corner_option $build_root/$partition/abstract/$partition.$loaded.lib
  }
}
