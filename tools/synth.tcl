# words: top NAME sdc FILE out DIR files {FILES} blackbox {MODULES} resets {PORTS}
set options [dict merge {blackbox {} resets {}} $argv]
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out

# slow corner, SRAM last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

# wire estimate from the technology
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/$sram.lef

# Beside the cells that the library bars (fill, decap, antenna, clock gates), scan flops and
# hold delays are left to the layout flow, and pads, latches and three-state drivers must not appear.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sdf* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*}

set_thread_count 4

# registers as the RTL names them, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set resets [dict get $options resets]
if {[llength $resets]} {
    set_reset_inputs $resets
}
foreach module [dict get $options blackbox] {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}[dict get $options files]
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# instantiated clock gates stay, also one whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 4 > $out/paths.txt
report_estimate > $out/estimate.txt
report_check_types > $out/design_rules.txt
write_netlist $out/netlist.v
