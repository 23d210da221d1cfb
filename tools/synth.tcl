# words: top NAME sdc FILE out DIR files {FILES} blackbox {MODULES} resets {PORTS} hierarchy flat|keep
set options [dict merge {blackbox {} resets {} hierarchy flat} $argv]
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

# Each kept module is built on its own, so that a unit's area is its own logic. The flat run comes
# out about 1% smaller, because it optimizes across the module borders.
set hierarchy [dict get $options hierarchy]
if {$hierarchy eq "keep"} {
    set_keep_hierarchy -all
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

# High effort builds at medium effort too and keeps the smaller netlist that meets the clock:
# about 1.5% less cell area at both levels, for five times the run time (under a minute).
synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 4 > $out/paths.txt
report_estimate > $out/estimate.txt
report_check_types > $out/design_rules.txt
write_netlist $out/netlist.v

# cells and area by instance
if {$hierarchy eq "keep"} {
    report_cell_usage > $out/modules.txt

    foreach cell [get_cells -hierarchical *] {
        set name [get_full_name $cell]
        set instance [string trimright $top/[string range $name 0 [string last / $name]] /]
        if {![info exists cells($instance)]} {
            set cells($instance) 0
            set cell_area($instance) 0.0
            set macros($instance) 0
            set macro_area($instance) 0.0
            set boxes($instance) 0
        }

        # a black box has no area
        set area [get_property $cell area]
        if {$area eq ""} {
            incr boxes($instance)
        } elseif {[get_property $cell is_macro]} {
            incr macros($instance)
            set macro_area($instance) [expr {$macro_area($instance) + $area}]
        } else {
            incr cells($instance)
            set cell_area($instance) [expr {$cell_area($instance) + $area}]
        }
    }

    set report [open $out/instances.txt w]
    puts $report "instance cells area macros macro_area black_boxes"
    foreach instance [lsort [array names cells]] {
        puts $report [format "%s %d %.3f %d %.3f %d" $instance $cells($instance) $cell_area($instance) \
            $macros($instance) $macro_area($instance) $boxes($instance)]
    }
    close $report
}
