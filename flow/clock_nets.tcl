source flow/reset_tree.tcl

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
  rule_reset_trunks
}

# The tree builder clusters memories with the partitions' clock pins, and can leave an SRAM on a
# leaf at the far side of the die (2.8 mm away at the top, 5.4 ns of latency at placement). Where
# the level asks for it, the SRAMs' clock pins are taken off before the tree is built, and each
# SRAM then gets a leaf of its own (macro_leaf). Elsewhere a macro's clock pins on a leaf farther
# than the reach get one too, and an emptied leaf buffer goes. On leaves of their own the SRAMs
# keep out of the register leaves' later lifts, since their read (5.9 ns at the slow corner)
# leaves little of the cycle to a late clock.
proc detach_macro_clocks {} {
  set detached {}
  dict for {name entry} [clock_nets] {
    lassign $entry kind net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isInputSignal] && [$master isBlock] && [$master getName] ni $::partitions} {
        lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [clock_origin $net]]
      }
    }
  }
  foreach entry $detached {
    lassign $entry name pin
    [[[ord::get_db_block] findInst $name] findITerm $pin] disconnect
  }
  puts "macro clocks: [llength $detached] pins taken off before the tree"
  return $detached
}

proc attach_macro_clocks {detached fanout} {
  set block [ord::get_db_block]
  set pins {}
  set origins {}
  foreach entry $detached {
    lassign $entry name pin origin
    dict lappend pins $name [[$block findInst $name] findITerm $pin]
    dict lappend origins $name $origin
  }
  dict for {name iterms} $pins {
    set origin [lsort -unique [dict get $origins $name]]
    if {[llength $origin] != 1} {
      error "$name: its clock pins come from different clocks or gates: $origin"
    }
    macro_leaf $name $iterms [lindex $origin 0] $fanout
  }
  if {[dict size $pins] > 0} {
    global_connect
  }
}

# A leaf buffer beside the macro's clock pins, fed by the net that feeds the nearest leaf of the
# same clock, gating and polarity; the pins are taken off their nets first.
proc macro_leaf {name iterms origin fanout} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set pin_x 0
  set pin_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found iterm_x iterm_y
    set pin_x [expr {$pin_x + $iterm_x / double([llength $iterms])}]
    set pin_y [expr {$pin_y + $iterm_y / double([llength $iterms])}]
  }
  set own_nets [lsort -unique [lmap iterm $iterms {expr {[$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]]
  set nearest NULL
  set best 0
  dict for {leaf_name entry} [clock_nets] {
    lassign $entry kind leaf
    if {$kind ne "leaf" || [lsearch -exact $own_nets $leaf] >= 0} {
      continue
    }
    set driver [[clock_net_driver $leaf] getInst]
    set inputs [lmap term [$driver getITerms] {expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}}]
    if {[llength $inputs] != 1} {
      continue
    }
    set feed [[lindex $inputs 0] getNet]
    if {[llength [$feed getITerms]] > $fanout || [clock_origin $feed] ne $origin} {
      continue
    }
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($pin_x - $leaf_x) + abs($pin_y - $leaf_y)}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $feed
      set master [[ord::get_db] findMaster [regsub {^sg13g2_inv_} [[$driver getMaster] getName] sg13g2_buf_]]
      set best $distance
    }
  }
  if {$nearest eq "NULL"} {
    error "$name: no clock net near its clock pins has room for another leaf"
  }
  if {$master eq "NULL"} {
    error "$name: no buffer of the size of the nearest leaf driver"
  }
  set leaf_name [regsub -all {[^A-Za-z0-9]} $name _]_clock_leaf
  set buffer [odb::dbInst_create $block $master $leaf_name]
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block ${leaf_name}_net]
  $leaf_net setSigType CLOCK
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} {
      $term connect $nearest
    } elseif {[$term isOutputSignal]} {
      $term connect $leaf_net
    }
  }
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $leaf_net
  }
  foreach net $own_nets {
    if {[llength [$net getITerms]] == 1} {
      set inst [[clock_net_driver $net] getInst]
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  puts [format "%s: %d clock pins on %s, fed by %s, whose leaf is %.0f um away" $name [llength $iterms] \
    $leaf_name [$nearest getName] [expr {$best / double($dbu)}]]
}

proc gather_far_macro_clocks {reach fanout} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set macro_pins {}
  dict for {name entry} [clock_nets] {
    lassign $entry kind net
    if {$kind ne "leaf"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isInputSignal] && [$master isBlock] && [$master getName] ni $::partitions} {
        dict lappend macro_pins [$inst getName] $iterm
      }
    }
  }
  set moved 0
  dict for {name pins} $macro_pins {
    lassign [[$block findInst $name] getLocation] x y
    set far {}
    foreach iterm $pins {
      lassign [[[clock_net_driver [$iterm getNet]] getInst] getLocation] driver_x driver_y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      if {$distance > $reach} {
        lappend far $iterm
        puts [format "%s/%s: clock leaf %.0f um away" $name [[$iterm getMTerm] getName] $distance]
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set origins [lsort -unique [lmap iterm $far {clock_origin [$iterm getNet]}]]
    if {[llength $origins] != 1} {
      error "$name: its far clock pins come from different clocks or gates: $origins"
    }
    macro_leaf $name $far [lindex $origins 0] $fanout
    incr moved
  }
  if {$moved > 0} {
    global_connect
  }
  puts "far macro clocks: $moved macros moved"
}

# the clock port or gate behind a clock net, through the tree's buffers, and the count of
# inverters on the way modulo 2
proc clock_origin {net} {
  set inversions 0
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list [$net getName] [expr {$inversions % 2}]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set repeater 0
    foreach pattern $::clock_repeater_masters {
      if {[string match $pattern $master]} {
        set repeater 1
      }
    }
    if {!$repeater} {
      return [list [$inst getName] [expr {$inversions % 2}]]
    }
    foreach pattern $::clock_inverter_masters {
      if {[string match $pattern $master]} {
        incr inversions
      }
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return [list [$inst getName] [expr {$inversions % 2}]]
    }
    set net $input
  }
}

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock net [$net getName] has no driver"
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

# late core_clk arrival at a pin in one corner, empty where the pin has none
proc late_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp {\(core_clk \^\) r \S+:(\S+)} $text -> late]} {
    return ""
  }
  return $late
}

# late cell derate of the long-life setup
proc late_cell_derate {} {
  set source [open constraints/long_life.tcl]
  set text [read $source]
  close $source
  if {![regexp {set_timing_derate -late -cell_delay ([0-9.]+)} $text -> derate]} {
    error "no late cell derate in constraints/long_life.tcl"
  }
  return $derate
}

# The partition's views give the latency from its clock pin to its earliest and latest register
# (min_clock_tree_path and max_clock_tree_path) against the pin's slew, without derates.
proc clock_tree_paths {corner} {
  set partition [lindex $::partitions 0]
  set source [open $::build_root/$partition/abstract/$partition.$corner.lib]
  set text [read $source]
  close $source
  set paths [dict create]
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;.*?cell_rise\((\w+)\).*?values\("([^"]+)"\)} $kind]
    if {![regexp $pattern $text -> template values]} {
      error "no ${kind}_clock_tree_path in the $corner view of $partition"
    }
    set pattern [format {lu_table_template\(%s\).*?index_1\("([^"]+)"\)} $template]
    if {![regexp $pattern $text -> index]} {
      error "no slew index of $template in the $corner view of $partition"
    }
    dict set paths $kind [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
  }
  return $paths
}

proc table_at {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Middles of the late clock arrivals at the top's own registers and at the partitions'
# registers, judged flat at the placement corner. A partition's registers come at its pin's late
# arrival plus its views' clock tree paths at the pin's slew, scaled by the late cell derate,
# which the flat timing of release 1.0 met within 0.02 ns.
proc arrival_middles {pins} {
  set corner $::placement_corner

  # In the clock tree stage the constraints were last read before the tree was built, so the
  # clocks are propagated here before any arrival is read.
  foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} {
      set_propagated_clock $clock
    }
  }

  # the top's own rising-edge registers, as the port budgets count them: macros and cells that
  # drive a clock are left out, and so is a register without a core_clk arrival
  set times {}
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $cell is_macro] || 1 in [lmap output $outputs {sta::is_clock $output}]} {
      continue
    }
    set late [late_arrival $pin $corner]
    if {$late ne ""} {
      lappend times $late
    }
  }
  set top_middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]

  set derate [late_cell_derate]
  set paths [clock_tree_paths $corner]
  set low {}
  set high {}
  foreach pin $pins {
    set late [late_arrival $pin $corner]
    if {$late eq ""} {
      error "no clock arrival at [get_full_name $pin] in corner $corner"
    }
    set slew [get_property $pin slew_max_rise]
    lappend low [expr {$late + $derate * [table_at [dict get $paths min] $slew]}]
    lappend high [expr {$late + $derate * [table_at [dict get $paths max] $slew]}]
  }
  set partition_middle [expr {([tcl::mathfunc::min {*}$low] + [tcl::mathfunc::max {*}$high]) / 2.0}]
  return [list $top_middle $partition_middle]
}

# clock pins of the partitions, and the loads that lead to the top's own registers off their way
# from the port
proc balance_points {} {
  set block [ord::get_db_block]
  set pins [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $::partitions ? [get_pins [$inst getName]/core_clk] : [continue]}}]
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
      # the diodes beside the partitions' clock pins are no clock loads to balance
      set master [[[$term getInst] getMaster] getName]
      if {![$term isInputSignal] || $master in $::partitions || $master eq $::antenna_cell} {
        continue
      }
      set output [lindex [lmap other [[$term getInst] getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
      if {$output ne "" && [$output getNet] ne "NULL" && [[$output getNet] getName] in $partition_nets} {
        continue
      }
      lappend column_loads [$term getName]
    }
  }
  return [list $pins $column_loads]
}

# One delay buffer in front of each target pin; returns the new cells. A partition's buffers
# stand one balance spacing apart north of its pin, and a column branch's halfway to its driver,
# so that no trunk between them is short enough for its pin stubs to count.
proc delay_pins {targets} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set added {}
  foreach target $targets {
    set iterm [sta::sta_to_db_pin [get_pins $target]]
    set box [$iterm getBBox]
    set x [expr {[$box xMin] / double($dbu)}]
    set y [expr {[$box yMin] / double($dbu)}]
    set name clock_balance_[regsub -all {[^A-Za-z0-9]} $target _]
    set number 0
    while {[$block findInst ${name}_$number] ne "NULL" || [$block findNet ${name}_$number] ne "NULL"} {
      incr number
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set y [expr {$y + $::balance_spacing * ($number + 1)}]
    } else {
      foreach term [[$iterm getNet] getITerms] {
        if {[$term isOutputSignal]} {
          lassign [$term getAvgXY] found driver_x driver_y
          set half_x [expr {($x + $driver_x / double($dbu)) / 2.0}]
          set half_y [expr {($y + $driver_y / double($dbu)) / 2.0}]
          # A driver close by would leave both trunks short, so the buffer stands a trunk's least
          # length beyond the pin, on the side away from the driver.
          set distance [expr {hypot($half_x - $x, $half_y - $y)}]
          if {$distance >= $::trunk_min_length} {
            set x $half_x
            set y $half_y
          } elseif {$distance > 0} {
            set x [expr {$x + ($x - $half_x) * $::trunk_min_length / $distance}]
            set y [expr {$y + ($y - $half_y) * $::trunk_min_length / $distance}]
          } else {
            set y [expr {$y + $::trunk_min_length}]
          }
        }
      }
    }
    lappend added [insert_buffer -buffer_cell $::balance_buffer -load_pins [get_pins $target] \
      -location [list $x $y] -buffer_name ${name}_$number -net_name ${name}_$number]
  }
  return $added
}

# The tree builder balances gated against free branches coarsely, and the top's own registers
# spread over 0.77 ns with its banks in five bands, over the 0.7 ns of skew that the flat check
# allows. Leaf drivers whose earliest register is more than the target ahead of the latest get a
# balance buffer in front of their clock input, each round on the parasitics that the given command
# sets up, and with route arguments routed at once. Returns the buffers added.
proc lift_early_leaves {parasitics target rounds {route_args {}}} {
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    {*}$parasitics
    set earliest [dict create]
    set arrivals {}
    foreach pin [all_registers -clock [lindex $::clock_ports 0] -clock_pins -edge_triggered] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {$master in $::partitions || $master eq $::sram_cell} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        continue
      }
      set leaf [get_full_name [get_cells -of_objects $driver]]
      if {![dict exists $earliest $leaf] || $arrival < [dict get $earliest $leaf]} {
        dict set earliest $leaf $arrival
      }
      lappend arrivals $arrival
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set targets {}
    dict for {leaf arrival} $earliest {
      if {$latest - $arrival > $target} {
        set inst [sta::sta_to_db_inst [get_cells $leaf]]
        set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK" ? $term : [continue]}}]
        if {[llength $inputs] != 1} {
          continue
        }
        lappend targets "$leaf/[[[lindex $inputs 0] getMTerm] getName]"
      }
    }
    puts [format "lift %d: latest register %.3f ns, %d of %d leaf drivers more than %.3f ns ahead" $round \
      $latest [llength $targets] [dict size $earliest] $target]
    if {[llength $targets] == 0} {
      break
    }
    if {[llength $route_args] > 0} {
      global_route -start_incremental
    }
    set added [delay_pins $targets]
    incr total [llength $added]
    if {[llength $route_args] > 0} {
      eco_route [lmap cell $added {sta::sta_to_db_inst $cell}] $route_args
    }
  }
  return $total
}

# Whether another round of balance buffers can bring the two middles closer: not within the
# tolerance, not past each other, and not closer than half of what the last round moved them,
# since another round would then overshoot by more than it gains.
proc balance_step {round gap} {
  if {$round > 0} {
    set step [expr {abs($gap - $::balance_last_gap)}]
    if {$gap * $::balance_last_gap < 0 || abs($gap) < $step / 2.0} {
      return 0
    }
  }
  set ::balance_last_gap $gap
  return [expr {abs($gap) > $::balance_tolerance}]
}

# Judged flat, a partition's registers sit at its pin arrival plus the latency of its views,
# derated. The side that comes early gets buffers in front of its loads until the middles of the
# two spreads meet or pass, each round on the parasitics that the given command sets up. With
# route arguments the buffers are routed at once, and partitions that come late first lose the
# balance buffer in front of their pins where they have one, since the estimates read the top's
# own tree later than its routed wires do. That keeps the top's own tree and its repaired paths
# as they are. Returns the buffers added less those taken out.
proc balance_partitions {parasitics {route_args {}}} {
  if {[llength $::partitions] == 0} {
    return 0
  }
  set routed [expr {[llength $route_args] > 0}]
  set label [expr {$routed ? "routed balance" : "balance"}]
  lassign [balance_points] pins column_loads
  set total 0
  for {set round 0} {$round < $::balance_rounds} {incr round} {
    {*}$parasitics
    lassign [arrival_middles $pins] top_middle partition_middle
    set gap [expr {$top_middle - $partition_middle}]
    puts [format "%s %d: top registers %.3f ns, partition registers %.3f ns flat" $label $round $top_middle $partition_middle]
    if {![balance_step $round $gap]} {
      break
    }
    if {$routed} {
      global_route -start_incremental
      if {$gap < 0} {
        set removed [remove_pin_buffers $pins]
        if {$removed > 0} {
          incr total [expr {-$removed}]
          eco_route {} $route_args
          continue
        }
      }
    }
    set added [delay_pins [expr {$gap > 0 ? [lmap pin $pins {get_full_name $pin}] : $column_loads}]]
    incr total [llength $added]
    if {$routed} {
      eco_route [lmap cell $added {sta::sta_to_db_inst $cell}] $route_args
      if {$gap < 0} {
        lassign [balance_points] pins column_loads
      }
    }
  }
  if {$round == $::balance_rounds} {
    puts "$label: still apart after $::balance_rounds rounds"
  }
  if {$routed} {
    incr total [even_partitions $pins $parasitics $route_args]
  }
  return $total
}

# The balance moves the partitions as one group, but their branches of the tree can differ:
# u_chan0 and u_chan1 reached their registers 0.26 ns ahead of u_chan2 and u_chan3, which took
# the flat skew to 0.712 ns. On the routed layout each partition pin more than the tolerance
# ahead of the latest gets a balance buffer, a round at a time.
proc even_partitions {pins parasitics route_args} {
  set total 0
  for {set round 0} {$round < $::balance_rounds} {incr round} {
    {*}$parasitics
    set arrivals [lmap pin $pins {late_arrival $pin $::placement_corner}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set early {}
    foreach pin $pins arrival $arrivals {
      if {$latest - $arrival > $::partition_even_tolerance} {
        lappend early [get_full_name $pin]
      }
    }
    puts [format "partition pins %d: latest %.3f ns, %d more than %.2f ns ahead" $round $latest \
      [llength $early] $::partition_even_tolerance]
    if {[llength $early] == 0} {
      return $total
    }
    global_route -start_incremental
    set added [delay_pins $early]
    incr total [llength $added]
    eco_route [lmap cell $added {sta::sta_to_db_inst $cell}] $route_args
  }
  puts "partition pins: still apart after $::balance_rounds rounds"
  return $total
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

# Raises a buffer or inverter one size. Returns raised, largest for one that is already at the
# largest size, or nothing for a cell that is no repeater.
proc raise_repeater {inst} {
  if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [[$inst getMaster] getName] -> family size]} {
    return ""
  }
  if {$size >= 16} {
    return largest
  }
  replace_cell [$inst getName] ${family}_[expr {$size * 2}]
  return raised
}

# A clock gate, which the kit has in one size only, gets a strong buffer beside its output;
# returns the buffer, or nothing for a cell that is no clock gate.
proc drive_gate {inst} {
  set gated 0
  foreach pattern $::clock_gate_masters {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set gated 1
    }
  }
  set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}}] 0]
  if {!$gated || $output eq ""} {
    return ""
  }
  set block [ord::get_db_block]
  lassign [$output getAvgXY] found x y
  set dbu [$block getDefUnits]

  # The net from the gate to its buffer is a trunk, so the buffer stands the least trunk length
  # off the gate, as stretch_short_trunks moves the tree's buffers: beside the gate, the pin
  # stubs below Metal4 took 27% of a 2.3 um trunk.
  set reach [expr {round($::trunk_min_length * $dbu)}]
  set x [expr {$x + ($x + $reach < [[$block getCoreArea] xMax] - $reach ? $reach : -$reach)}]
  set name [regsub -all {[^A-Za-z0-9]} [$inst getName] _]_drive
  set buffer [insert_buffer -buffer_cell $::clock_gate_buffer -net [get_nets [[$output getNet] getName]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name $name]
  return [sta::sta_to_db_inst $buffer]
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
      # a clock port over the target is driven from outside the block
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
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
      if {[raise_repeater $inst] eq "raised"} {
        incr raised
      }
    }
    puts "clock drivers round $round: [llength $drivers] over [format %.2f $target] ns, $raised raised"
    if {$raised == 0} {
      return
    }
  }
}

# An engineering change on the routed database: global_route -start_incremental before the
# edits, then eco_route with the changed cells. Only those move in legalization, and the nets
# on their pins are routed again.
proc eco_route {changed route_args} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_connect
  rule_trunks
  global_route -end_incremental
  detailed_route {*}$route_args
}

proc read_extraction {spef} {
  extract_routed $spef
  read_spef $spef
}

# The copy of a clock driver on the same input takes the loads on the side of its farthest load
# and stands halfway to their middle, so that each of the two nets spans half the way.
proc split_clock_driver {inst} {
  set block [ord::get_db_block]
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input $iterm
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$input eq "" || $output eq ""} {
    return ""
  }
  lassign [$output getAvgXY] found driver_x driver_y
  set loads {}
  set far_x 0
  set far_y 0
  set farthest 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set dx [expr {$x - $driver_x}]
      set dy [expr {$y - $driver_y}]
      lappend loads [list $dx $dy $iterm]
      if {abs($dx) + abs($dy) > $farthest} {
        set farthest [expr {abs($dx) + abs($dy)}]
        set far_x $dx
        set far_y $dy
      }
    }
  }
  set moved [lmap load $loads {expr {[lindex $load 0] * $far_x + [lindex $load 1] * $far_y > 0 ? [lindex $load 2] : [continue]}}]
  if {[llength $moved] == 0 || [llength $moved] == [llength $loads]} {
    return ""
  }
  set number 0
  while {[$block findInst [$inst getName]_split$number] ne "NULL"} {
    incr number
  }
  set name [$inst getName]_split$number
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set middle_x 0
  set middle_y 0
  foreach iterm $moved {
    lassign [$iterm getAvgXY] found x y
    set middle_x [expr {$middle_x + $x}]
    set middle_y [expr {$middle_y + $y}]
  }
  lassign [$inst getLocation] x y
  set x [expr {round(($x + $middle_x / [llength $moved]) / 2.0)}]
  set y [expr {round(($y + $middle_y / [llength $moved]) / 2.0)}]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$copy findITerm [[$output getMTerm] getName]] connect $net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  return $copy
}

# Where a driver of the largest size has its loads on one side, such as a memory's clock pin,
# a buffer halfway to the middle of the farther half of them takes that half.
proc buffer_far_loads {inst} {
  set block [ord::get_db_block]
  set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}}] 0]
  lassign [$output getAvgXY] found driver_x driver_y
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
    }
  }
  set loads [lsort -real -decreasing -index 0 $loads]
  set far [lrange $loads 0 [expr {max(0, [llength $loads] / 2 - 1)}]]
  set middle_x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far])}]
  set middle_y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far])}]
  set dbu [$block getDefUnits]
  set pins [lmap load $far {get_pins [[[lindex $load 3] getInst] getName]/[[[lindex $load 3] getMTerm] getName]}]
  set name [regsub -all {[^A-Za-z0-9]} [$inst getName] _]_far
  set number 0
  while {[$block findInst ${name}$number] ne "NULL" || [$block findNet ${name}$number] ne "NULL"} {
    incr number
  }
  # an inverter's far loads get a buffer of its size, which keeps their polarity
  set cell [regsub {^sg13g2_inv_} [[$inst getMaster] getName] sg13g2_buf_]
  return [insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [expr {($driver_x + $middle_x) / 2.0 / $dbu}] [expr {($driver_y + $middle_y) / 2.0 / $dbu}]] \
    -buffer_name ${name}$number -net_name ${name}$number]
}

# worst slew of any input pin on a clock net, and the drivers of the nets over the target
proc clock_pins_over {target {register_target 0}} {
  set drivers {}
  set worst 0
  set worst_pin ""
  dict for {name entry} [clock_nets] {
    lassign $entry kind net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      set limit $target
      if {$register_target > 0 && [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
        set limit [expr {min($target, $register_target)}]
      }
      if {$slew > $limit} {
        foreach term [$net getITerms] {
          if {[$term isOutputSignal] && [lsearch -exact $drivers [$term getInst]] < 0} {
            lappend drivers [$term getInst]
          }
        }
      }
    }
  }
  return [list $worst $worst_pin $drivers]
}

# Routed clock nets can run far longer than their estimate, and sign-off's maximum-RC extraction
# reads their pins slower again. On the extracted wires, each clock driver with a load over the
# target is raised one size, or split in two at the largest size, and a clock gate gets a buffer
# behind it; the nets that change are routed again and extracted before the next round.
proc repair_routed_clocks {spef route_args} {
  set block [ord::get_db_block]
  set total 0
  for {set round 0} {$round < 4} {incr round} {
    read_extraction $spef
    lassign [clock_pins_over $::routed_clock_slew $::routed_register_clock_slew] worst worst_pin drivers
    puts [format "routed clocks %d: worst clock pin %.3f ns at %s, %d drivers over %.3f ns: %s" $round $worst \
      $worst_pin [llength $drivers] $::routed_clock_slew [join [lmap inst $drivers {$inst getName}] {, }]]
    if {[llength $drivers] == 0} {
      return $total
    }

    global_route -start_incremental
    set changed {}
    foreach inst $drivers {
      set master [[$inst getMaster] getName]
      switch [raise_repeater $inst] {
        raised {
          lappend changed $inst
          continue
        }
        largest {
          set copy [split_clock_driver $inst]
          if {$copy eq ""} {
            set copy [sta::sta_to_db_inst [buffer_far_loads $inst]]
          }
          lappend changed $inst $copy
          continue
        }
      }
      set buffer [drive_gate $inst]
      if {$buffer eq ""} {
        puts "routed clocks: [$inst getName] ($master) left as it is"
        continue
      }
      lappend changed $inst $buffer
    }
    if {[llength $changed] == 0} {
      global_route -end_incremental
      return $total
    }
    incr total [llength $changed]
    eco_route $changed $route_args
  }
  read_extraction $spef
  lassign [clock_pins_over $::routed_clock_slew] worst worst_pin drivers
  puts [format "routed clocks: worst clock pin %.3f ns at %s after %d changes" $worst $worst_pin $total]
  return $total
}

# Takes out the balance buffer that drives each partition's clock pin, joining the pin to the
# buffer's input net; returns the number taken out.
proc remove_pin_buffers {pins} {
  set block [ord::get_db_block]
  set removed 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set driver ""
    foreach term [[$iterm getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match clock_balance_* [$driver getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    set output [$iterm getNet]
    if {[$input getWire] ne "NULL"} {
      odb::dbWire_destroy [$input getWire]
    }
    odb::dbInst_destroy $driver
    $iterm disconnect
    $iterm connect $input
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}
