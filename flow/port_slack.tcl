# A standalone SDC must also read where only SDC commands exist, as in a strict reader, so
# that a variable, a loop or the helper left in it stops the session.
if {[info exists ::env(PLAIN)]} {
  set plain [interp create -safe]
  foreach command [$plain eval {info commands}] {
    $plain hide $command
  }
  foreach command {create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
                   set_clock_transition set_propagated_clock set_timing_derate set_max_transition
                   set_max_capacitance set_max_fanout set_case_analysis set_driving_cell set_load
                   set_input_transition set_input_delay set_output_delay set_max_delay set_min_delay
                   set_false_path set_multicycle_path get_ports get_pins get_cells get_nets get_clocks
                   get_lib_cells all_inputs all_outputs all_clocks all_registers current_design} {
    interp alias $plain $command {} concat
  }
  set source [open $::env(SDC)]
  set text [read $source]
  close $source
  if {[string first "\{*\}" $text] >= 0} {
    error "$::env(SDC) is not plain SDC: it expands a list into arguments"
  }
  if {[catch {$plain eval $text} message]} {
    error "$::env(SDC) is not plain SDC: $message"
  }
  interp delete $plain
}

source flow/load.tcl
read_db $build/final.odb
read_signoff_rc $build/final.spef

# The SDC is read as a timer reads it, without the flow's hold pad. The source's helper picks its
# reference pin only once the tree is built, as in sign-off.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# an end of a path that a check or an output delay can time
proc timed_end {pin} {
  if {[$pin is_top_level_port]} {
    return 1
  }
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  set checked 0
  while {[$edges has_next]} {
    if {[[$edges next] role] in {setup hold recovery removal}} {
      set checked 1
    }
  }
  $edges finish
  return $checked
}

# ports without slack at both sides must be constant or reach no check
proc untimed {port direction} {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    return constant
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths -unconstrained $side $port -path_delay min_max \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    if {[timed_end [$end pin]]} {
      return ""
    }
  }
  return "no check"
}

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}

# worst setup and hold slack of every signal port
set rows [list [join {port direction setup hold} \t]]
set failed {}
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output} || $name in $clock_ports} {
    continue
  }
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  if {$setup eq "INF" && $hold eq "INF"} {
    set reason [untimed $port $direction]
    if {$reason eq ""} {
      lappend failed $name
      set reason "cannot time"
    }
    set setup $reason
    set hold $reason
  }
  foreach value {setup hold} {
    if {[set $value] eq "INF"} {
      set $value none
    }
  }
  lappend rows [join [list $name $direction $setup $hold] \t]
}

set out [open $::env(OUT) w]
puts $out [join $rows \n]
close $out
if {[llength $failed] > 0} {
  error "$sdc_file at $corner: [llength $failed] ports reach a check but have no slack: [join [lrange $failed 0 9] {, }]"
}
