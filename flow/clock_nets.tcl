# Clock nets from the clock ports through buffers, inverters and clock gates, each a leaf when it
# reaches the clock pin of a register or memory, else a trunk. A partition's clock pin leads into
# its own tree, so the net that reaches it is a trunk.
proc clock_nets {} {
  set block [ord::get_db_block]
  set stack {}
  foreach port $::clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend stack [$bterm getNet]
    }
  }
  set found [dict create]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    set kind trunk
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master in $::partitions} {
        continue
      }
      set passes 0
      foreach pattern [concat $::clock_repeater_masters $::clock_gate_masters] {
        if {[string match $pattern $master]} {
          set passes 1
        }
      }
      if {!$passes} {
        set kind leaf
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stack [$output getNet]
        }
      }
    }
    dict set found [$net getName] [list $kind $net]
  }
  return $found
}

# Trunks get the double rule and the upper layers. A trunk between abutting cells is a few um
# long, and its pin stubs below Metal4 then take over a tenth of it, so the router is asked
# for a least length on the upper layers.
proc rule_trunks {} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule $::trunk_rule] eq "NULL"} {
    create_ndr -name $::trunk_rule -width *2 -spacing *2
  }
  set counts [dict create leaf 0 trunk 0]
  dict for {name entry} [clock_nets] {
    lassign $entry kind net
    dict incr counts $kind
    if {$kind eq "trunk"} {
      assign_ndr -ndr $::trunk_rule -net $name
      keep_net_on_layers [sta::find_net $name] $::trunk_layers $::trunk_min_length
    }
  }
  puts "clock nets: [dict get $counts trunk] trunks, [dict get $counts leaf] leaves"
}

# A trunk between abutting cells is so short that its pin stubs below Metal4 take over a tenth
# of it, so the buffers that such a trunk drives are moved off by the least trunk length.
proc stretch_short_trunks {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set reach [expr {round($::trunk_min_length * $dbu)}]
  set moved 0
  dict for {name entry} [clock_nets] {
    lassign $entry kind net
    if {$kind ne "trunk"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set box [$driver getBBox]
    set xs [list [$box xMin] [$box xMax]]
    set ys [list [$box yMin] [$box yMax]]
    foreach load $loads {
      set box [$load getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >= $reach} {
      continue
    }
    set driver_x [lindex [$driver getLocation] 0]
    set core [$block getCoreArea]
    foreach load $loads {
      if {[[$load getMaster] isBlock]} {
        continue
      }
      set step [expr {$driver_x + $reach < [$core xMax] - $reach ? $reach : -$reach}]
      $load setLocation [expr {$driver_x + $step}] [lindex [$load getLocation] 1]
      incr moved
    }
  }
  puts "short trunks: $moved buffers moved off"
}

# mean of the early and late clock arrival at a pin in one corner
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin] in corner $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Judged flat, a partition's registers sit at its pin arrival plus its own latencies, which the
# tree builder does not fully count. The side that comes early gets buffers in front of its
# loads until the middles of the two spreads meet.
proc balance_partitions {estimate} {
  if {[llength $::partitions] == 0} {
    return
  }
  set block [ord::get_db_block]
  set corner $::placement_corner
  set own ""
  set source [open $::build_root/[lindex $::partitions 0]/reports/final_clock.rpt]
  foreach line [split [read $source] \n] {
    if {[regexp "^core_clk\\s+$corner\\s+registers\\s+\\d+\\s+latency\\s+(\\S+) to (\\S+) ns" $line -> low high]} {
      set own [expr {($low + $high) / 2.0}]
    }
  }
  close $source
  if {$own eq ""} {
    error "no $corner latency in the partition's clock report"
  }
  set own [expr {$own + $::partition_context_latency}]
  set pins [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $::partitions ? [get_pins [$inst getName]/core_clk] : [continue]}}]

  # loads that lead to the top's own registers, off the partitions' way from the port
  set partition_nets {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    while {1} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] in $partition_nets} {
        break
      }
      lappend partition_nets [$net getName]
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set iterm [lindex [lmap term [$driver getITerms] {expr {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK" ? $term : [continue]}}] 0]
      if {$iterm eq ""} {
        set inputs [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        set iterm [lindex $inputs 0]
      }
    }
  }
  set column_loads {}
  foreach name $partition_nets {
    foreach term [[$block findNet $name] getITerms] {
      if {![$term isInputSignal] || [[[$term getInst] getMaster] getName] in $::partitions} {
        continue
      }
      set output [lindex [lmap other [[$term getInst] getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
      if {$output ne "" && [$output getNet] ne "NULL" && [[$output getNet] getName] in $partition_nets} {
        continue
      }
      lappend column_loads [$term getName]
    }
  }

  for {set round 0} {$round < $::balance_rounds} {incr round} {
    estimate_parasitics $estimate
    set times [dict values [dict get [::clock_arrival::sinks core_clk] $corner]]
    set top_middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
    set flat [lmap pin $pins {expr {[pin_arrival $pin $corner] + $own}}]
    set partition_middle [expr {[tcl::mathop::+ {*}$flat] / [llength $flat]}]
    set gap [expr {$top_middle - $partition_middle}]
    puts [format "balance %d: top registers %.3f ns, partition registers %.3f ns flat" $round $top_middle $partition_middle]
    if {abs($gap) <= $::balance_tolerance} {
      return
    }
    set targets [expr {$gap > 0 ? [lmap pin $pins {get_full_name $pin}] : $column_loads}]
    foreach target $targets {
      set box [[sta::sta_to_db_pin [get_pins $target]] getBBox]
      set x [$box xMin]
      set y [$box yMin]
      set dbu [$block getDefUnits]
      set name [regsub -all {[^A-Za-z0-9]} $target _]
      insert_buffer -buffer_cell $::balance_buffer -load_pins [get_pins $target] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_balance_$name -net_name clock_balance_$name
    }
  }
  puts "balance: still apart after $::balance_rounds rounds"
}

# The tree builder put its root 2.9 mm from the top's clock port, which left the port to drive
# that wire with the slow edge of its outside driver. Each clock port therefore gets its root
# buffer beside it before the tree is built, kept as the tree's source.
proc root_at_ports {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach port $::clock_ports {
    set box [[$block findBTerm $port] getBBox]
    set root [insert_buffer -buffer_cell $::clock_root_buffer -net [get_nets -of_objects [get_ports $port]] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name ${port}_root -net_name ${port}_root]
    set_dont_touch $root
  }
}

# The tree's evening-out left eight leaf buffers behind one driver at 0.45 ns against the 0.4 ns
# clock limit on the routed wires. Each clock repeater that drives a pin over the target slew is
# raised one size, until none is or the largest size is reached.
proc strengthen_clock_drivers {estimate target rounds} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics $estimate
    set_max_transition -clock_path $target [all_clocks]
    with_output_to_variable text {report_check_types -max_slew -violators}
    uplevel #0 {source flow/read_constraints.tcl}
    set drivers {}
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)} $line -> name limit slew slack]} {
        continue
      }
      if {abs($limit - $target) > 0.001} {
        continue
      }
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach term [[$iterm getNet] getITerms] {
        if {[$term isOutputSignal] && [lsearch -exact $drivers [$term getInst]] < 0} {
          lappend drivers [$term getInst]
        }
      }
    }
    set raised 0
    foreach inst $drivers {
      set master [[$inst getMaster] getName]
      if {[regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family size] && $size < 16} {
        replace_cell [$inst getName] ${family}_[expr {$size * 2}]
        incr raised
      }
    }
    puts "clock drivers round $round: [llength $drivers] over [format %.2f $target] ns, $raised raised"
    if {$raised == 0} {
      return
    }
  }
}
