source flow/load.tcl
read_db $build/scan_swap.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
source flow/$level/grid.tcl
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build/reports/pdn_$net.rpt
}

write_db $build/pdn.odb
write_def $build/pdn.def
