# core clock at the tester's shift rate
create_clock -name core_clk -period 50 [get_ports core_clk]

# long-life uncertainty, derates and transition limits
source [file join [file dirname [info script]] long_life.tcl]

# shift mode holds scan enables and test mode on
set_case_analysis 1 [get_ports {scan_en test_mode}]

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# every port
set_input_delay {*}$core -max 20.0 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 20.0 [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]
