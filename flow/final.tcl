set repair_stage 1
source flow/load.tcl
source flow/clock_nets.tcl
read_db $build/fill.odb
set_dont_use $dont_use_cells
read_wire_model
set ::clock_tree_built 1
source flow/read_constraints.tcl

set stage final
source flow/check_layout.tcl

# the database and the DEF are written before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

check_antennas -report_file $build/reports/final_antenna.rpt
detailed_route -check_only -output_drc $build/reports/final_drc.rpt -verbose 1

extract_signoff_rc $build/final.def $build/final.spef
read_signoff_rc $build/final.spef
source flow/report.tcl
source flow/clock_report.tcl

# limits with scan_en free, as sign-off judges the slew of its tree
unset_case_analysis [get_ports $repair_free_ports]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_limits_scan_free.rpt
