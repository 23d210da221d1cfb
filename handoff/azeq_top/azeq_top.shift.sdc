# clocks at the tester's shift rate
create_clock -name core_clk -period 50 [get_ports core_clk]
create_clock -name ring_clk -period 50 [get_ports ring_clk]

# long-life uncertainty, derates and transition limits
source [file join [file dirname [info script]] long_life.tcl]

# shift mode turns scan enables on and bypasses the reset synchronizers
set_case_analysis 1 [get_ports {scan_en test_mode}]

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# reference pins, written by flow/standalone_sdc.tcl from the routed layout
# The port budgets count from the register clock pin nearest the mean clock arrival of this
# layout. That register differs by corner, so the timer names its corner in azeq_corner
# (slow, fast, typ) before it reads this file.
if {![info exists ::azeq_corner]} {
    error "set azeq_corner to one of slow fast typ before reading azeq_top.shift.sdc"
}
switch $::azeq_corner {
    slow {
        set core [list -clock core_clk -reference_pin [get_pins {u_cfg_core.manual[168]$_DFF_PP0_/CLK}]]
        set ring [list -clock ring_clk -reference_pin [get_pins {u_ring.status_q[205]$_DFF_PP0_/CLK}]]
    }
    fast {
        set core [list -clock core_clk -reference_pin [get_pins {u_cfg_core.manual[93]$_DFF_PP0_/CLK}]]
        set ring [list -clock ring_clk -reference_pin [get_pins {u_ring.status_q[117]$_DFF_PP0_/CLK}]]
    }
    typ {
        set core [list -clock core_clk -reference_pin [get_pins {u_cfg_core.manual[2]$_DFF_PP0_/CLK}]]
        set ring [list -clock ring_clk -reference_pin [get_pins {u_ring.status_q[61]$_DFF_PP0_/CLK}]]
    }
    default {
        error "azeq_corner is $::azeq_corner, not one of slow fast typ"
    }
}

# ring domain ports, with the ring's own chain 25
set ring_in [get_ports {ring_rst_n ring_si ring_shift ring_capture ring_update scan_in[25]}]
set ring_out [get_ports {ring_so scan_out[25]}]
set_input_delay {*}$ring -max 20.0 $ring_in
set_input_delay {*}$ring -min 0.0 $ring_in
set_output_delay {*}$ring -max 20.0 $ring_out
set_output_delay {*}$ring -min 0.0 $ring_out

# core domain ports, with chains 0 to 24
set core_in [get_ports {core_rst_n in0_* in1_* in2_* in3_* scan_en test_mode}]
set core_out [get_ports {out0_* out1_* out2_* out3_*}]
for {set chain 0} {$chain < 25} {incr chain} {
    lappend core_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 20.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 20.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# ring and core crossings
# Every chain stays in one clock domain, so no shift path crosses between the clocks. The
# functional crossings capture nothing while scan_en holds every register on its scan input, and
# keep a bound of one shift period.
set_max_delay 50 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# hold does not apply to a crossing that captures nothing in shift
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the same bound from core_clk to ring_clk
set_max_delay 50 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# hold does not apply to a crossing that captures nothing in shift
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
