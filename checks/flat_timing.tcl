set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
source flow/settings/kit.tcl
if {[info commands set_thread_count] ne ""} {
  set_thread_count $threads
}

# libraries of the corner
set libraries [dict get $corners $corner]
read_liberty $platform_dir/lib/[lindex $libraries 0]
read_liberty $sram_dir/lib/[lindex $libraries 1]

# both levels, linked flat
read_verilog $::env(FLAT_CHAN_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design azeq_top

set partitions [get_cells -filter "ref_name == azeq_chan" *]
if {[llength $partitions] == 0} {
  error "the top instantiates no azeq_chan"
}

# parasitics of each level, the partition's under each instance
foreach spef [list $::env(FLAT_TOP_SPEF) $::env(FLAT_CHAN_SPEF)] {
  if {![file exists $spef]} {
    error "parasitics $spef are missing"
  }
}
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(FLAT_CHAN_SPEF)
}

# Drivers without parasitics are counted for the report, since a netlist from another run than its
# SPEF shows only as warnings and as far more of them.
set unannotated "unknown"
if {[info commands with_output_to_variable] ne ""} {
  with_output_to_variable annotation {report_parasitic_annotation}
  regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
}

# constraints of the mode, on the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

# core_clk arrival at every register clock pin, flat over both levels
set flop_arrivals {}
set macro_arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_cell} {
    lappend macro_arrivals [list $arrival [get_full_name $pin]]
  } else {
    lappend flop_arrivals [list $arrival [get_full_name $pin]]
  }
}
if {[llength $flop_arrivals] == 0} {
  error "no core_clk register found"
}
set flop_arrivals [lsort -real -index 0 $flop_arrivals]
set earliest [lindex $flop_arrivals 0]
set latest [lindex $flop_arrivals end]
set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

# Transition at every pin of the clock network, which the clock ports reach through the kit's
# clock repeaters and clock gates (the layout flow's lists), across the partitions' pins, so that buffer inputs inside the tree
# count as well as register clock pins.
set queue {}
foreach port {core_clk ring_clk} {
  lappend queue [list $port [get_nets -of_objects [get_ports $port]]]
}
set seen [dict create]
set clock_slews {}
set clock_worst [dict create]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] clock net
  set queue [lrange $queue 1 end]
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_hierarchical]} {
      lappend queue [list $clock [get_nets $name]]
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend clock_slews [list $slew $name]
    set level [expr {[string match u_chan*/* $name] ? "azeq_chan" : "azeq_top"}]
    if {![dict exists $clock_worst "$clock $level"] || $slew > [lindex [dict get $clock_worst "$clock $level"] 0]} {
      dict set clock_worst "$clock $level" [list $slew $name]
    }
    set passes 0
    foreach pattern [concat $clock_repeater_masters $clock_gate_masters] {
      if {[string match $pattern [get_property $cell ref_name]]} {
        set passes 1
      }
    }
    if {$passes} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend queue [list $clock [get_nets -of_objects $output]]
      }
    }
  }
}
if {[llength $clock_slews] == 0} {
  error "no clock network pin found"
}
set clock_slews [lsort -real -decreasing -index 0 $clock_slews]

# Output ports keep a margin in setup and hold, so that a metal-only change or the receiving
# block's own spread doesn't take them below 0.
set port_margin 0.03
set port_slacks {}
foreach port [get_ports -quiet [all_outputs]] {
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    continue
  }
  lappend port_slacks [list [get_full_name $port] $setup $hold]
}
if {[llength $port_slacks] == 0} {
  error "no output port with slack"
}
set port_setup [lindex [lsort -real -index 1 $port_slacks] 0]
set port_hold [lindex [lsort -real -index 2 $port_slacks] 0]

# the specification's clock limits
set insertion_limit 5.1
set skew_limit 0.7
set clock_slew_limit 0.4

set faults {}
if {$setup_wns < 0} {
  lappend faults [format "setup slack %.3f ns" $setup_wns]
}
if {$hold_wns < 0} {
  lappend faults [format "hold slack %.3f ns" $hold_wns]
}
if {$insertion > $insertion_limit} {
  lappend faults [format "core_clk insertion delay %.3f ns, over %.1f ns" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend faults [format "core_clk skew %.3f ns, over %.1f ns" $skew $skew_limit]
}
if {[lindex $port_setup 1] < $port_margin} {
  lappend faults [format "output setup slack %.3f ns at %s, under the %.2f ns margin" [lindex $port_setup 1] \
    [lindex $port_setup 0] $port_margin]
}
if {[lindex $port_hold 2] < $port_margin} {
  lappend faults [format "output hold slack %.3f ns at %s, under the %.2f ns margin" [lindex $port_hold 2] \
    [lindex $port_hold 0] $port_margin]
}
set clock_over [lmap item $clock_slews {expr {[lindex $item 0] > $clock_slew_limit ? $item : [continue]}}]
if {[llength $clock_over] > 0} {
  lappend faults [format "%d clock network pins over %.1f ns, worst %.3f ns at %s" [llength $clock_over] \
    $clock_slew_limit {*}[lindex $clock_over 0]]
}

# one row of the summary, then the details
set out [open $report_file w]
puts $out [format "%-6s %-5s %9.3f %10.3f %9.3f %10.3f %9.3f %9.3f %9.3f  %s" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns $insertion $skew [lindex $clock_slews 0 0] \
  [expr {[llength $faults] ? "FAIL" : "PASS"}]]
puts $out ""
puts $out "$mode mode at the $corner corner: [llength $partitions] partitions ([join [lmap p $partitions {get_full_name $p}] {, }])"
puts $out "parasitics: $::env(FLAT_TOP_SPEF), $::env(FLAT_CHAN_SPEF) under each partition"
puts $out "drivers without parasitics: $unannotated"
puts $out "core_clk registers: [llength $flop_arrivals], latest [format %.3f [lindex $latest 0]] ns at [lindex $latest 1]"
puts $out "  earliest [format %.3f [lindex $earliest 0]] ns at [lindex $earliest 1]"
set names [lmap partition $partitions {get_full_name $partition}]
set levels [dict create]
foreach item $flop_arrivals {
  set level [lindex [split [lindex $item 1] /] 0]
  if {$level ni $names} {
    set level azeq_top
  }
  dict lappend levels $level [lindex $item 0]
}
foreach level [lsort [dict keys $levels]] {
  set times [dict get $levels $level]
  puts $out [format "  arrival %-9s %5d registers, %.3f to %.3f ns" $level [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
puts $out "clock network pins: [llength $clock_slews], worst of each clock and level:"
foreach key [lsort [dict keys $clock_worst]] {
  puts $out [format "  %-8s %-9s %.3f ns  %s" {*}$key {*}[dict get $clock_worst $key]]
}
puts $out "worst transitions:"
foreach item [lrange $clock_slews 0 9] {
  puts $out [format "  %.3f ns  %s" {*}$item]
}
if {[llength $macro_arrivals]} {
  set macro_arrivals [lsort -real -index 0 $macro_arrivals]
  puts $out "memory clock pins: [llength $macro_arrivals], from [format %.3f [lindex $macro_arrivals 0 0]]\
    to [format %.3f [lindex $macro_arrivals end 0]] ns (not counted in the skew)"
}
puts $out [format "output ports: %d with slack, worst setup %.3f ns at %s, worst hold %.3f ns at %s" \
  [llength $port_slacks] [lindex $port_setup 1] [lindex $port_setup 0] [lindex $port_hold 2] [lindex $port_hold 0]]
foreach fault $faults {
  puts $out "FAIL $fault"
}
puts $out ""
close $out

# every output port's slack, for the port table
set ports [open [file rootname $report_file].ports w]
foreach item [lsort -index 0 $port_slacks] {
  puts $ports [format "%s %.3f %.3f" {*}$item]
}
close $ports

report_checks -path_delay max -group_path_count 3 -digits 3 >> $report_file
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report_file

if {[llength $faults]} {
  puts "flat timing $mode $corner: [join $faults {; }]"
  exit 1
}
puts "flat timing $mode $corner: pass"
