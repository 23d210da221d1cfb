# clocks
create_clock -name core_clk -period 7.142 [get_ports core_clk]
create_clock -name ring_clk -period 50 [get_ports ring_clk]

# long-life uncertainty, derates and transition limits
source [file join [file dirname [info script]] long_life.tcl]

# function mode holds scan enables off and uses the reset synchronizers
set_case_analysis 0 [get_ports {scan_en test_mode}]

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# input streams from the frame memory controller, west edge
set stream_in [get_ports {in0_* in1_* in2_* in3_*}]
set_input_delay {*}$core -max 2.9 $stream_in
set_input_delay {*}$core -min 0.0 $stream_in

# output streams to the reconstruction block, east edge
set stream_out [get_ports {out0_* out1_* out2_* out3_*}]
set_output_delay {*}$core -max 3.6 $stream_out
set_output_delay {*}$core -min 0.0 $stream_out

# register ring
set ring_in [get_ports {ring_si ring_shift ring_capture ring_update}]
set_input_delay {*}$ring -max 20.0 $ring_in
set_input_delay {*}$ring -min 0.0 $ring_in
set_output_delay {*}$ring -max 20.0 [get_ports ring_so]
set_output_delay {*}$ring -min 0.0 [get_ports ring_so]

# test ports, chains 0 to 24 on core_clk and chain 25 on ring_clk
# In function mode the chains carry no data and their ports are timed by the shift mode, so
# they get almost the whole cycle here; the chain ends cross the die from the partitions' east edges.
set core_test_in [get_ports {scan_en test_mode}]
set core_test_out {}
for {set chain 0} {$chain < 25} {incr chain} {
    lappend core_test_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_test_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 0.5 $core_test_in
set_input_delay {*}$core -min 0.0 $core_test_in
set_output_delay {*}$core -max 0.5 $core_test_out
set_output_delay {*}$core -min 0.0 $core_test_out
set_input_delay {*}$ring -max 0.5 [get_ports {scan_in[25]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[25]}]
set_output_delay {*}$ring -max 0.5 [get_ports {scan_out[25]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[25]}]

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
