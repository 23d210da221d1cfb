source flow/load.tcl
read_db $build/spares.odb
source flow/read_constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scan_masters [dict values $scan_twins]

# clock root of a flop, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    set clock [$driver findITerm CLK]
    if {$clock ne "NULL"} {
      set iterm $clock
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_chains $root]} {
    error "[$inst getName] is clocked from '$root', which has no chain"
  }
  dict lappend flops $root $inst
}

# The plain flops of shift registers follow the flop that drives their data, through repeaters,
# and each first stage carries its segment into the chain.
proc data_driver {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match $::repeater_pattern [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[lindex [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
  }
  return ""
}
set repeater_pattern sg13g2_buf_*
set next_stage [dict create]
set plain_count 0
foreach inst [$block getInsts] {
  if {![dict exists $scan_twins [[$inst getMaster] getName]]} {
    continue
  }
  set driver [data_driver $inst]
  if {$driver eq "" || [dict exists $next_stage [$driver getName]]} {
    error "plain flop [$inst getName] follows no single flop of a shift register"
  }
  dict set next_stage [$driver getName] $inst
  incr plain_count
}
proc segment {inst} {
  set segment [list $inst]
  while {[dict exists $::next_stage [[lindex $segment end] getName]]} {
    lappend segment [dict get $::next_stage [[lindex $segment end] getName]]
  }
  return $segment
}
set segmented 0
dict for {root insts} $flops {
  foreach inst $insts {
    incr segmented [expr {[llength [segment $inst]] - 1}]
  }
}
if {$segmented != $plain_count} {
  error "[expr {$plain_count - $segmented}] plain flops are behind no scan flop"
}

# clock gate that drives a flop's clock pin, where its name is one that groups the chains
proc chain_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set name [[$term getInst] getName]
      foreach pattern $::scan_group_gates {
        if {[string match $pattern $name]} {
          return $name
        }
      }
    }
  }
  return ""
}

# Cut the flops of a domain into slabs along the long side, then snake across each slab. Inside
# a slab the flops behind each grouping gate are taken together, since a shift from one gate's
# tree into another's meets the skew between the trees and needs hold buffers.
proc order_chains {insts count strip} {
  set xs [lmap inst $insts {[$inst getBBox] xMin}]
  set ys [lmap inst $insts {[$inst getBBox] yMin}]
  set wide [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set along [expr {$wide ? "xMin" : "yMin"}]
  set across [expr {$wide ? "yMin" : "xMin"}]

  set keyed [lmap inst $insts {list [[$inst getBBox] $along] [[$inst getBBox] $across] $inst}]
  set keyed [lsort -integer -index 0 $keyed]
  set chains {}

  # slabs of near-equal length, counting each first stage with its segment
  set total 0
  set ends {}
  foreach item $keyed {
    incr total [llength [segment [lindex $item 2]]]
    lappend ends $total
  }
  set first 0
  for {set index 0} {$index < $count} {incr index} {
    set limit [expr {($index + 1) * $total / $count}]
    set last [expr {$first - 1}]
    while {$last + 1 < [llength $keyed] && [lindex $ends [expr {$last + 1}]] <= $limit} {
      incr last
    }
    set last [expr {max($last, $first)}]
    set slab [lrange $keyed $first $last]
    set first [expr {$last + 1}]
    set start [lindex $slab 0 0]
    set banded [lmap item $slab {
      set band [expr {([lindex $item 0] - $start) / $strip}]
      set key [expr {$band % 2 ? -[lindex $item 1] : [lindex $item 1]}]
      list $band $key [lindex $item 2] [chain_group [lindex $item 2]]
    }]
    set banded [lsort -integer -index 1 $banded]
    set banded [lsort -integer -index 0 $banded]
    set banded [lsort -index 3 $banded]
    lappend chains [lmap item $banded {lindex $item 2}]
  }
  return $chains
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# a driver left without loads is removed, and so is the tie cell behind it
proc remove_if_unused {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_if_unused [$iterm getInst]
      }
    }
  }
}

proc first_stage {inst} {
  foreach pattern $::sync_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# A register whose reset pin is tied holds an unknown value after reset, and as the last flop of a
# chain it would leave its scan output unknown in function mode.
proc reset_at_power_on {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  foreach term [[$pin getNet] getITerms] {
    if {[$term isOutputSignal]} {
      return [expr {![string match sg13g2_tie* [[[$term getInst] getMaster] getName]]}]
    }
  }
  return [expr {[llength [[$pin getNet] getBTerms]] > 0}]
}

set strip [expr {round($scan_strip_width * $dbu)}]
set summary {}
dict for {root ports} $scan_chains {
  if {![dict exists $flops $root]} {
    error "no flop is clocked from $root"
  }
  set count [expr {[llength $ports] / 2}]
  set chains [order_chains [dict get $flops $root] $count $strip]

  foreach chain $chains {scan_in scan_out} $ports {
    # no chain may end on the first stage of a synchronizer, or on a register without reset
    set tail [expr {[llength $chain] - 1}]
    while {$tail >= 0 && ([first_stage [lindex [segment [lindex $chain $tail]] end]]
        || ![reset_at_power_on [lindex [segment [lindex $chain $tail]] end]])} {
      incr tail -1
    }
    if {$tail < 0} {
      error "chain $scan_in holds no register with a reset that is not a synchronizer's first stage"
    }
    set keep [lindex $chain $tail]
    set chain [lreplace $chain $tail $tail]
    lappend chain $keep
    set length [tcl::mathop::+ {*}[lmap inst $chain {llength [segment $inst]}]]
    if {$length > $max_chain_length} {
      error "chain $scan_in holds $length flops, over $max_chain_length"
    }

    set input_term [$block findBTerm $scan_in]
    set net [$input_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $scan_in]
      $input_term connect $net
    }
    foreach inst $chain {
      [$inst findITerm SCD] connect $net
      set net [output_net [lindex [segment $inst] end]]
    }

    set output_term [$block findBTerm $scan_out]
    set old [$output_term getNet]
    $output_term disconnect
    $output_term connect $net
    if {$old ne "NULL"} {
      set drivers [lmap iterm [$old getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
      foreach driver $drivers {
        remove_if_unused $driver
      }
    }
    lappend summary [format "%-12s %-14s %-14s %5d flops, ends on %s" $root $scan_in $scan_out $length \
      [[lindex [segment [lindex $chain end]] end] getName]]
  }
}

set report [open $build/reports/scan_chains.rpt w]
foreach line $summary {
  puts $line
  puts $report $line
}
close $report

# The top's scan outputs are gated by test_mode, so in function mode they stay 0, as in the RTL,
# instead of showing the last register of a chain, whose data may come unknown from an unwritten
# SRAM. The partition's are gated at the top, since its timing view drops arcs that case analysis
# holds constant, which would leave the top's scan outputs unconstrained.
if {$scan_out_gate ne ""} {
  set gated 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set name [regsub -all {[][]} [$bterm getName] _]
    set net [$bterm getNet]
    $bterm disconnect
    $net rename ${name}ungated
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] ${name}gate]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm $test_mode_port] getNet]
    set gated_net [odb::dbNet_create $block ${name}gated]
    [$gate findITerm X] connect $gated_net

    # the port keeps a buffer of its own
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] ${name}buffer]
    [$buffer findITerm A] connect $gated_net
    set port_net [odb::dbNet_create $block ${name}port]
    [$buffer findITerm X] connect $port_net
    $bterm connect $port_net
    set box [$bterm getBBox]
    foreach inst [list $gate $buffer] {
      $inst setLocation [$box xMin] [$box yMin]
      $inst setPlacementStatus PLACED
    }
    incr gated
  }
  puts "scan outputs: $gated gated by $test_mode_port"
}
global_connect

set stage scan_stitch
source flow/check_layout.tcl

write_db $build/scan_stitch.odb
write_def $build/scan_stitch.def
write_verilog $build/scan_stitch.v
