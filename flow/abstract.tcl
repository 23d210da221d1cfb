source flow/load.tcl
read_db $build/final.odb
read_wire_model
file mkdir $build/abstract

# the model is written without the driving cells, which name the slow library
set source [open $sdc_file]
set model_sdc $build/abstract/model.sdc
set target [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $model_sdc
extract_routed $build/abstract/$level.$corner.spef
read_spef $build/abstract/$level.$corner.spef

write_timing_model -library_name ${level}_$corner $build/abstract/$level.$corner.lib
if {$corner eq $placement_corner} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
}
