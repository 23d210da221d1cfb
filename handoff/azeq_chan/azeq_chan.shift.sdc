# core clock at the tester's shift rate
create_clock -name core_clk -period 50 [get_ports core_clk]

# long-life uncertainty, derates and transition limits
source [file join [file dirname [info script]] long_life.tcl]

# shift mode holds scan enables and test mode on
set_case_analysis 1 [get_ports {scan_en test_mode}]

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# reference pins, written by flow/standalone_sdc.tcl from the routed layout
# The port budgets count from the register clock pin nearest the mean clock arrival of this
# layout. That register differs by corner, so the timer names its corner in azeq_corner
# (slow, fast, typ) before it reads this file.
if {![info exists ::azeq_corner]} {
    error "set azeq_corner to one of slow fast typ before reading azeq_chan.shift.sdc"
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

# every port
set_input_delay {*}$core -max 20.0 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 20.0 [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]
