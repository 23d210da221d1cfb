# clocks
create_clock -name core_clk -period 7.142 [get_ports core_clk]
create_clock -name ring_clk -period 50 [get_ports ring_clk]

# long-life uncertainty, derates and transition limits
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -late -cell_delay 1.11
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_max_transition 0.8 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]

# function mode holds scan enables off and uses the reset synchronizers
set_case_analysis 0 [get_ports {scan_en test_mode}]

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the register clock pin nearest the mean clock arrival of the routed
# layout at the slow corner. Another corner picks another register and has a file of its own.

# input streams from the frame memory controller, west edge
set_input_delay -clock core_clk -reference_pin [get_pins {u_acc.sample_q[41]$_DFF_PP0_/CLK}] -max 2.9 [get_ports {in0_* in1_* in2_* in3_*}]
set_input_delay -clock core_clk -reference_pin [get_pins {u_acc.sample_q[41]$_DFF_PP0_/CLK}] -min 0.0 [get_ports {in0_* in1_* in2_* in3_*}]

# output streams to the reconstruction block, east edge
set_output_delay -clock core_clk -reference_pin [get_pins {u_acc.sample_q[41]$_DFF_PP0_/CLK}] -max 3.6 [get_ports {out0_* out1_* out2_* out3_*}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_acc.sample_q[41]$_DFF_PP0_/CLK}] -min 0.0 [get_ports {out0_* out1_* out2_* out3_*}]

# register ring
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring.status_q[7]$_DFF_PP0_/CLK}] -max 20.0 [get_ports {ring_si ring_shift ring_capture ring_update}]
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring.status_q[7]$_DFF_PP0_/CLK}] -min 0.0 [get_ports {ring_si ring_shift ring_capture ring_update}]
set_output_delay -clock ring_clk -reference_pin [get_pins {u_ring.status_q[7]$_DFF_PP0_/CLK}] -max 20.0 [get_ports ring_so]
set_output_delay -clock ring_clk -reference_pin [get_pins {u_ring.status_q[7]$_DFF_PP0_/CLK}] -min 0.0 [get_ports ring_so]

# test ports, chains 0 to 24 on core_clk and chain 25 on ring_clk
# In function mode the chains carry no data and their ports are timed by the shift mode, so
# they get almost the whole cycle here; the chain ends cross the die from the partitions' east edges.
set_input_delay -clock core_clk -reference_pin [get_pins {u_acc.sample_q[41]$_DFF_PP0_/CLK}] -max 0.5 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24]}]
set_input_delay -clock core_clk -reference_pin [get_pins {u_acc.sample_q[41]$_DFF_PP0_/CLK}] -min 0.0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24]}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_acc.sample_q[41]$_DFF_PP0_/CLK}] -max 0.5 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24]}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_acc.sample_q[41]$_DFF_PP0_/CLK}] -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24]}]
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring.status_q[7]$_DFF_PP0_/CLK}] -max 0.5 [get_ports {scan_in[25]}]
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring.status_q[7]$_DFF_PP0_/CLK}] -min 0.0 [get_ports {scan_in[25]}]
set_output_delay -clock ring_clk -reference_pin [get_pins {u_ring.status_q[7]$_DFF_PP0_/CLK}] -max 0.5 [get_ports {scan_out[25]}]
set_output_delay -clock ring_clk -reference_pin [get_pins {u_ring.status_q[7]$_DFF_PP0_/CLK}] -min 0.0 [get_ports {scan_out[25]}]

# resets
# The core reset is asserted asynchronously and reaches only the two stages of each of its
# synchronizers, so the port is bounded by one core_clk period instead of a port budget.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports core_rst_n]
# an asynchronous reset input has no hold check
set_false_path -hold -from [get_ports core_rst_n]
# The ring reset reaches only the two stages of each of its synchronizers and is bounded by one
# ring_clk period.
set_max_delay 50 -ignore_clock_latency -from [get_ports ring_rst_n]
# an asynchronous reset input has no hold check
set_false_path -hold -from [get_ports ring_rst_n]

# ring and core crossings
# The publish toggle crosses through azeq_sync and the configuration bus is held until acknowledged,
# so a bound of one core_clk period settles the bus before the synchronized toggle lets the core copy it.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# hold does not apply between the unrelated ring and core clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The acknowledge, request and status toggle cross through azeq_sync and the status snapshot is held
# until acknowledged, so the same bound settles the snapshot before the ring copies it.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# hold does not apply between the unrelated core and ring clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
