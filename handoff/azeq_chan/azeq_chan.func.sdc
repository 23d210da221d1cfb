# core clock
create_clock -name core_clk -period 7.142 [get_ports core_clk]

# long-life uncertainty, derates and transition limits
source [file join [file dirname [info script]] long_life.tcl]

# function mode holds scan enables and test mode off
set_case_analysis 0 [get_ports {scan_en test_mode}]

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# reference pins, written by flow/standalone_sdc.tcl from the routed layout
# The port budgets count from the register clock pin nearest the mean clock arrival of this
# layout. That register differs by corner, so the timer names its corner in azeq_corner
# (slow, fast, typ) before it reads this file.
if {![info exists ::azeq_corner]} {
    error "set azeq_corner to one of slow fast typ before reading azeq_chan.func.sdc"
}
switch $::azeq_corner {
    slow {
        set core [list -clock core_clk -reference_pin [get_pins {u_fft.u_twiddle3.out_position[1]$_DFF_PN0_/CLK}]]
    }
    fast {
        set core [list -clock core_clk -reference_pin [get_pins {u_fft.u_stage5.delay_imag[96]$_DFF_PN0_/CLK}]]
    }
    typ {
        set core [list -clock core_clk -reference_pin [get_pins {u_correct.out_real[3]$_DFF_PN0_/CLK}]]
    }
    default {
        error "azeq_corner is $::azeq_corner, not one of slow fast typ"
    }
}

# input stream, west edge
set stream_in [get_ports {in_tdata* in_tvalid in_tlast}]
set_input_delay {*}$core -max 3.4 $stream_in
set_input_delay {*}$core -min 0.0 $stream_in

# parameters, configuration and line count sync, east edge
set control_in [get_ports {prm_* cfg_tap_shift* sync_count* sync_load}]
set_input_delay {*}$core -max 3.0 $control_in
set_input_delay {*}$core -min 0.0 $control_in

# synchronized reset from the top, timed for recovery and removal
set_input_delay {*}$core -max 3.0 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]

# test inputs
set test_in [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -max 3.0 $test_in
set_input_delay {*}$core -min 0.0 $test_in

# output stream, tap and status, east edge
set_output_delay {*}$core -max 3.5 [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]
