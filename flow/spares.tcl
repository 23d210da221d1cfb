source flow/load.tcl
read_db $build/global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Spare flops join the free clock and the scan enable. Their reset is tied off, so that the base's
# reset tree stays as it was, and a fix joins a used flop to the reset it needs.
set clock_net [[$block findBTerm $clock_port] getNet]
set scan_enable [$block findNet $scan_enable_port]
puts "spares: clock [$clock_net getName], scan enable [$scan_enable getName]"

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

# Groups beside the partitions' pins, where the level names them. The pins' nets crowd the
# column's edge, and a group at their mean height overflowed global routing there, so each takes
# the emptiest spot within the window beside its pins.
set bin [um $spare_density_bin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]
  set size [expr {([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin])}]
  if {[info exists density($key)]} {
    set density($key) [expr {$density($key) + $size}]
  } else {
    set density($key) $size
  }
}
proc crowding {x y} {
  set total 0.0
  for {set column -2} {$column < 2} {incr column} {
    for {set row -2} {$row < 2} {incr row} {
      set key [expr {$x / $::bin + $column}],[expr {$y / $::bin + $row}]
      if {[info exists ::density($key)]} {
        set total [expr {$total + $::density($key)}]
      }
    }
  }
  return $total
}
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
    set pin_y [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
    set best ""
    for {set x [expr {$area_x1 + [um $spare_pin_offset]}]} {$x <= $area_x1 + [um $spare_pin_window_x]} {incr x $bin} {
      for {set y [expr {$pin_y - [um $spare_pin_window_y]}]} {$y <= $pin_y + [um $spare_pin_window_y]} {incr y $bin} {
        if {![free_point $x $y]} {
          continue
        }
        set cost [list [crowding $x $y] [expr {abs($y - $pin_y) + $x - $area_x1}]]
        if {$best eq "" || [lindex $cost 0] < [lindex $best 0] ||
            ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
          set best [concat $cost [list $x $y]]
        }
      }
    }
    lappend sites [list [lindex $best 2] [lindex $best 3] $spare_pin_cells]
    puts [format "spares: group beside %s at %.1f %.1f um, pins at %.1f um" [$inst getName] \
      [expr {[lindex $best 2] / double($dbu)}] [expr {[lindex $best 3] / double($dbu)}] [expr {$pin_y / double($dbu)}]]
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
  set shift [expr {$row % 2 ? 0.75 : 0.25}]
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
set high_master [$db findMaster $spare_high_cell]
set high_output [lindex [lmap mterm [$high_master getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}}] 0]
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
        RESET_B {
          set high [odb::dbInst_create $block $high_master [format "spare_%02d_tiehi" $index]]
          set high_net [odb::dbNet_create $block [format "spare_%02d_tiehi_net" $index]]
          [$high findITerm $high_output] connect $high_net
          $high setLocation [expr {$x + $offset}] $y
          $high setPlacementStatus PLACED
          set offset [expr {$offset + [$high_master getWidth]}]
          set area [expr {$area + [$high_master getWidth] * [$high_master getHeight] / double($dbu * $dbu)}]
          lappend placed $high
          lappend tie_nets $high_net
          $iterm connect $high_net
          continue
        }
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
