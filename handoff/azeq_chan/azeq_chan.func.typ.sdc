# core clock
create_clock -name core_clk -period 7.142 [get_ports core_clk]

# long-life uncertainty, derates and transition limits
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -late -cell_delay 1.11
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_max_transition 0.8 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]

# function mode holds scan enables and test mode off
set_case_analysis 0 [get_ports {scan_en test_mode}]

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the register clock pin nearest the mean clock arrival of the routed
# layout at the typ corner. Another corner picks another register and has a file of its own.

# input stream, west edge
set_input_delay -clock core_clk -reference_pin [get_pins {u_fft.u_stage5.g_banked.u_delay.bank[85]$_DFF_PN0_/CLK}] -max 3.4 [get_ports {in_tdata* in_tvalid in_tlast}]
set_input_delay -clock core_clk -reference_pin [get_pins {u_fft.u_stage5.g_banked.u_delay.bank[85]$_DFF_PN0_/CLK}] -min 0.0 [get_ports {in_tdata* in_tvalid in_tlast}]

# parameters, configuration and line count sync, east edge
set_input_delay -clock core_clk -reference_pin [get_pins {u_fft.u_stage5.g_banked.u_delay.bank[85]$_DFF_PN0_/CLK}] -max 3.0 [get_ports {prm_* cfg_tap_shift* sync_count* sync_load}]
set_input_delay -clock core_clk -reference_pin [get_pins {u_fft.u_stage5.g_banked.u_delay.bank[85]$_DFF_PN0_/CLK}] -min 0.0 [get_ports {prm_* cfg_tap_shift* sync_count* sync_load}]

# synchronized reset from the top, timed for recovery and removal
set_input_delay -clock core_clk -reference_pin [get_pins {u_fft.u_stage5.g_banked.u_delay.bank[85]$_DFF_PN0_/CLK}] -max 3.0 [get_ports core_rst_n]
set_input_delay -clock core_clk -reference_pin [get_pins {u_fft.u_stage5.g_banked.u_delay.bank[85]$_DFF_PN0_/CLK}] -min 0.0 [get_ports core_rst_n]

# test inputs
set_input_delay -clock core_clk -reference_pin [get_pins {u_fft.u_stage5.g_banked.u_delay.bank[85]$_DFF_PN0_/CLK}] -max 3.0 [get_ports {scan_en test_mode scan_in*}]
set_input_delay -clock core_clk -reference_pin [get_pins {u_fft.u_stage5.g_banked.u_delay.bank[85]$_DFF_PN0_/CLK}] -min 0.0 [get_ports {scan_en test_mode scan_in*}]

# output stream, tap and status, east edge
set_output_delay -clock core_clk -reference_pin [get_pins {u_fft.u_stage5.g_banked.u_delay.bank[85]$_DFF_PN0_/CLK}] -max 3.5 [all_outputs]
set_output_delay -clock core_clk -reference_pin [get_pins {u_fft.u_stage5.g_banked.u_delay.bank[85]$_DFF_PN0_/CLK}] -min 0.0 [all_outputs]
