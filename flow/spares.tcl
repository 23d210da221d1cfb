source flow/load.tcl
read_db $build/global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# the one input of a buffer, inverter or delay cell
proc repeater_input {inst} {
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach pattern $::repeater_masters {
    if {[string match $pattern [[$inst getMaster] getName]] && [llength $inputs] == 1} {
      return [lindex $inputs 0]
    }
  }
  return NULL
}

# what drives a net behind buffers and inverters: {port NAME}, {cell INST INVERTED} or none
proc net_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [repeater_input $driver]
    if {$input eq "NULL"} {
      return [list cell $driver $inverted]
    }
    set inverted [expr {$inverted ^ [string match sg13g2_inv_* [[$driver getMaster] getName]]}]
    set net [$input getNet]
  }
  return none
}

# a net and every net that buffers and inverters take from it
proc repeater_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal] || [repeater_input [$iterm getInst]] ne $iterm} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Reset synchronizers are found by structure: a flop whose D is a tie cell's 1, whose Q is the D
# of another flop on the same reset, and whose reset comes from an input port through buffers
# alone. That port's buffer tree carries the raw reset to the synchronizer's flops and to the
# test bypass of its output mux. A spare flop on it would be released asynchronously, so these
# nets are never handed to a spare. Note that any register chain that loads a constant 1 straight
# after a port's reset is taken for a synchronizer as well.
set raw_resets [dict create]
foreach inst [$block getInsts] {
  set data [$inst findITerm D]
  set reset [$inst findITerm RESET_B]
  set output [$inst findITerm Q]
  if {$data eq "NULL" || $reset eq "NULL" || $output eq "NULL" || [$reset getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set constant [net_source [$data getNet]]
  if {[lindex $constant 0] ne "cell" || [[[lindex $constant 1] getMaster] getName] ne "sg13g2_tiehi" || [lindex $constant 2]} {
    continue
  }
  set root [net_source [$reset getNet]]
  if {[lindex $root 0] ne "port"} {
    continue
  }
  set staged 0
  foreach iterm [[$output getNet] getITerms] {
    set next [[$iterm getInst] findITerm RESET_B]
    if {[[$iterm getMTerm] getName] eq "D" && $next ne "NULL" && [$next getNet] eq [$reset getNet]} {
      set staged 1
    }
  }
  if {$staged} {
    foreach net [repeater_tree [[$block findBTerm [lindex $root 1]] getNet]] {
      dict set raw_resets [$net getName] [$inst getName]
    }
  }
}

# nets that the spare flops join, each flop the reset of the nearest register
set clock_net [[$block findBTerm $clock_port] getNet]
set scan_enable [$block findNet $scan_enable_port]
set reset_pins {}
foreach iterm [$clock_net getITerms] {
  set reset [[$iterm getInst] findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    continue
  }
  set tied 0
  foreach term [[$reset getNet] getITerms] {
    if {[$term isOutputSignal] && [string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    lappend reset_pins [concat [[$iterm getInst] getLocation] [list [$reset getNet]]]
  }
}
puts "spares: clock [$clock_net getName], [llength $reset_pins] reset pins of its registers, scan enable [$scan_enable getName]"
set synchronizers [lsort -unique [dict values $raw_resets]]
puts "spares: [dict size $raw_resets] raw reset nets kept off the spare flops[expr {[llength $synchronizers] ? ", ahead of [join $synchronizers {, }]" : ""}]"

# Where the nearest register is a synchronizer's, the nearest other register lends its reset
# instead, at any distance: the spare joins that register's reset net, which the reset tree
# buffers later.
proc spare_reset {name x y} {
  set nearest ""
  set other ""
  foreach pin $::reset_pins {
    lassign $pin px py net
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $net]
    }
    if {![dict exists $::raw_resets [$net getName]] && ($other eq "" || $distance < [lindex $other 0])} {
      set other [list $distance $net [expr {hypot($px - $x, $py - $y)}]]
    }
  }
  if {$nearest eq ""} {
    error "spares: no register on [$::clock_net getName] has a reset for $name"
  }
  set net [lindex $nearest 1]
  if {![dict exists $::raw_resets [$net getName]]} {
    return $net
  }
  if {$other eq ""} {
    error "spares: $name would take [$net getName], the raw reset of synchronizer\
      [dict get $::raw_resets [$net getName]], and no other register has a reset"
  }
  puts [format "spares: %s takes %s from a register %.1f um away, not the raw reset %s of its nearest register" \
    $name [[lindex $other 1] getName] [expr {[lindex $other 2] / $::dbu}] [$net getName]]
  return [lindex $other 1]
}

# placeable area and the macros' keep-outs
if {$fence_region ne ""} {
  set area [[odb::dbStringProperty_find $block fence_box] getValue]
} else {
  set core [$block getCoreArea]
  set area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}
lassign $area area_x1 area_y1 area_x2 area_y2
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - [um $spare_keepout]}] [expr {[$box yMin] - [um $spare_keepout]}] \
      [expr {[$box xMax] + [um $spare_keepout]}] [expr {[$box yMax] + [um $spare_keepout]}]]
  }
}
proc free_point {x y} {
  foreach box $::keepouts {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 0
    }
  }
  return 1
}

# groups beside the partitions' pins, where the level names them
set sites {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $partitions} {
    continue
  }
  set heights {}
  foreach iterm [$inst getITerms] {
    foreach pattern $spare_partition_pins {
      if {[string match $pattern [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
    }
  }
  if {[llength $heights] > 0} {
    set y [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
    lappend sites [list [expr {$area_x1 + [um $spare_pin_offset]}] $y $spare_pin_cells]
  }
}

# a staggered lattice clear of the macros
set rows [expr {max(1, int(ceil(($area_y2 - $area_y1) / double([um $spare_row_pitch]))))}]
set row_step [expr {($area_y2 - $area_y1) / double($rows)}]
set columns [expr {max(1, int(ceil(($area_x2 - $area_x1) / double([um $spare_column_pitch]))))}]
set column_step [expr {($area_x2 - $area_x1) / double($columns)}]
set pinned [llength $sites]
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {round($area_y1 + ($row + 0.5) * $row_step)}]
  set shift [lindex $spare_stagger [expr {$row % 2}]]
  for {set column 0} {$column <= $columns} {incr column} {
    set x [expr {round($area_x1 + ($column + $shift) * $column_step)}]
    if {$x <= $area_x2 && [free_point $x $y]} {
      lappend sites [list $x $y]
    }
  }
}
set lattice [llength $sites]

proc nearest {x y} {
  set best ""
  foreach site $::sites {
    set distance [expr {hypot([lindex $site 0] - $x, [lindex $site 1] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# registers beyond the reach of every group, as the banks leave them, get a group of their own
set reach [um $spare_reach]
set scan_masters [dict values $scan_twins]
set points {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lappend points [$inst getLocation]
  }
}
foreach point [lsort -integer -index 1 [lsort -integer -index 0 $points]] {
  if {[nearest {*}$point] > $reach} {
    lappend sites $point
  }
}

# each group's cells, inputs tied low, the flop on the free clock and in the chains
set tie_master [$db findMaster $spare_tie_cell]
set tie_output [lindex [lmap mterm [$tie_master getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}}] 0]
set index 0
set area 0.0
set placed {}
set tie_nets {}
foreach site $sites {
  lassign $site x y
  set tie_net ""
  set tie_loads $spare_tie_fanout
  set ties 0
  set offset 0
  foreach master_name [concat $spare_cells [lindex $site 2]] {
    set master [$db findMaster $master_name]
    set name [format "spare_%02d_%s" $index [regsub {^sg13g2_} $master_name ""]]
    while {[$block findInst $name] ne "NULL"} {
      append name _b
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [$master getWidth]}]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lappend placed $inst
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [$mterm getName]
      set iterm [$inst findITerm $pin]
      switch -- $pin {
        CLK { $iterm connect $clock_net; continue }
        RESET_B { $iterm connect [spare_reset $name $x $y]; continue }
        SCE { $iterm connect $scan_enable; continue }
        SCD { continue }
      }
      if {$tie_loads >= $spare_tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master [format "spare_%02d_tie%d" $index $ties]]
        set tie_net [odb::dbNet_create $block [format "spare_%02d_tie%d_net" $index $ties]]
        lappend tie_nets $tie_net
        [$tie findITerm $tie_output] connect $tie_net
        $tie setLocation [expr {$x + $offset}] $y
        $tie setPlacementStatus PLACED
        set offset [expr {$offset + [$tie_master getWidth]}]
        set area [expr {$area + [$tie_master getWidth] * [$tie_master getHeight] / double($dbu * $dbu)}]
        lappend placed $tie
        incr ties
        set tie_loads 0
      }
      $iterm connect $tie_net
      incr tie_loads
    }
  }
  incr index
}
global_connect

# the repairs leave the spare gates as they are; flops stay free for the tree builder
foreach inst $placed {
  if {![string match *sdf* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# reach and utilization
set farthest 0.0
foreach point $points {
  set farthest [expr {max($farthest, [nearest {*}$point])}]
}
set box_area [expr {($area_x2 - $area_x1) * double($area_y2 - $area_y1) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set overlap_x [expr {min([$box xMax], $area_x2) - max([$box xMin], $area_x1)}]
  set overlap_y [expr {min([$box yMax], $area_y2) - max([$box yMin], $area_y1)}]
  if {$overlap_x <= 0 || $overlap_y <= 0} {
    continue
  }
  set size [expr {$overlap_x * double($overlap_y) / ($dbu * $dbu)}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {![string match spare_* [$inst getName]]} {
    set cell_area [expr {$cell_area + $size}]
  }
}
set report [open $build/reports/spares.rpt w]
foreach line [list \
  [format "spare groups: %d (%d beside partition pins, %d for registers beyond the lattice), %d cells" [llength $sites] $pinned [expr {[llength $sites] - $lattice}] [llength $placed]] \
  [format "spare cell area: %.1f um2, %.2f%% of the standard cells' %.1f um2" $area [expr {100.0 * $area / $cell_area}] $cell_area] \
  [format "utilization of the placeable area (%.1f um2, macros included): %.2f%% without spares, %.2f%% with" $box_area \
    [expr {100.0 * ($cell_area + $macro_area) / $box_area}] [expr {100.0 * ($cell_area + $macro_area + $area) / $box_area}]] \
  [format "farthest register from a group: %.1f um" [expr {$farthest / $dbu}]]] {
  puts $line
  puts $report $line
}
close $report

write_db $build/spares.odb
write_def $build/spares.def
