source flow/load.tcl
read_db $build/final.odb
read_wire_model
file mkdir $build/abstract

# the model is written without the driving cells, which name the slow library
rename set_driving_cell plain_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc_file
rename set_driving_cell ""
rename plain_set_driving_cell set_driving_cell
file mkdir $build/abstract/extract_$corner
extract_signoff_rc $build/final.def $build/abstract/extract_$corner/$level.spef
read_signoff_rc $build/abstract/extract_$corner/$level.spef

write_timing_model -library_name ${level}_$corner $build/abstract/$level.$corner.lib
if {$corner eq $placement_corner} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
}
