source flow/load.tcl
read_db $::env(ECO_BASE)
set_dont_use $dont_use_cells
read_wire_model
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDefUnits]
global_route -start_incremental

# an instance or pin named as in the netlist, whose brackets the database may hold escaped
proc find_named {object method name} {
  set found [$object $method $name]
  if {$found eq "NULL"} {
    set found [$object $method [string map {[ \\[ ] \\]} $name]]
  }
  return $found
}
proc find_pin {reference} {
  set cut [string last / $reference]
  set name [string range $reference 0 [expr {$cut - 1}]]
  set inst [find_named [ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set iterm [find_named $inst findITerm [string range $reference [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $reference"
  }
  return $iterm
}

# the change, as gates and moved pins
set gates {}
set moves {}
set source [open $::env(ECO_GATES)]
foreach line [split [read $source] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[lindex $line 0] eq "connect"} {
    lappend moves [list [lindex $line 1] [find_pin [lindex $line 1]] [lindex $line 2]]
  } else {
    lappend gates $line
  }
}
close $source

# each function, and the spare cells that make it: pins and the input that each takes
# (pins left out stay on the group's tie)
set makes {
  nand2  {sg13g2_nand2_1 {A 0 B 1} sg13g2_a21oi_1 {A1 0 A2 1} sg13g2_o21ai_1 {A1 0 B1 1}}
  nor2   {sg13g2_nor2_1 {A 0 B 1} sg13g2_a21oi_1 {A1 0 A2 0 B1 1}}
  inv    {sg13g2_inv_2 {A 0} sg13g2_xnor2_1 {A 0}}
  buf    {sg13g2_buf_2 {A 0}}
  drive  {sg13g2_buf_8 {A 0}}
  andnot {sg13g2_mux2_1 {A0 0 S 1}}
  oai21  {sg13g2_o21ai_1 {A1 0 A2 1 B1 2}}
  flop   {sg13g2_sdfrbpq_1 {D 0 RESET_B 1}}
}
# a substitute must be this much nearer than the plain gate to be taken
set substitute_penalty [expr {round($eco_substitute_penalty * $dbu)}]

proc pin_place {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# new nets and the places of their other ends, for choosing spares
set touched [dict create]
set places [dict create]
# the driver behind a net's buffers: a port, a cell's output, or nothing
proc reset_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc net_for {name} {
  global block places
  if {[string first / $name] >= 0} {
    set iterm [find_pin $name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block eco_[regsub -all {[^A-Za-z0-9]} $name _]]
      $iterm connect $net
    }
    dict lappend places [$net getName] [pin_place $iterm]
    dict set ::touched [$net getName] 1
    return $net
  }
  if {[dict exists $::aliases $name]} {
    set net [dict get $::aliases $name]
  } else {
    set net [$block findNet eco_$name]
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_$name]
  }
  dict set ::touched [$net getName] 1
  return $net
}
set aliases [dict create]
foreach move $moves {
  lassign $move pin iterm name
  dict lappend places [[net_for $name] getName] [pin_place $iterm]
}
proc centroid {places} {
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc anchor {nets} {
  set centres {}
  foreach net $nets {
    if {[dict exists $::places [$net getName]]} {
      lappend centres [centroid [dict get $::places [$net getName]]]
    }
  }
  if {[llength $centres] == 0} {
    error "nothing places a gate on [lmap net $nets {$net getName}]"
  }
  return [centroid $centres]
}

# used spares, known by their connections
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# loads on a net: input pins of cells with an output (so not antenna diodes), and output ports
proc net_loads {net} {
  set loads [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? [list port $bterm] : [continue]}}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [output_of [$iterm getInst]] ne "NULL"} {
      lappend loads [list pin $iterm]
    }
  }
  return $loads
}

# the loads that a net reaches through buffers, inverters and delay cells
proc net_ends {net} {
  set ends {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach load [net_loads [lindex $nets $index]] {
      lassign $load kind term
      set master [expr {$kind eq "pin" ? [[[$term getInst] getMaster] getName] : ""}]
      if {$master eq "" || [lsearch -exact [lmap pattern $::repeater_masters {string match $pattern $master}] 1] < 0} {
        lappend ends $load
        continue
      }
      set output [[output_of [$term getInst]] getNet]
      if {$output ne "NULL" && $output ni $nets} {
        lappend nets $output
      }
    }
  }
  return $ends
}

# a scan input, a partition's scan input, an output port, or the gate before a chain's port
proc chain_stop {end} {
  lassign $end kind term
  if {$kind eq "port" || [[$term getMTerm] getName] eq "SCD"} {
    return 1
  }
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} {
    return [string match scan_in* [[$term getMTerm] getName]]
  }
  set output [output_of $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set after [net_ends [$output getNet]]
  return [expr {[llength $after] > 0 && [llength [lsearch -all -index 0 -exact $after port]] == [llength $after]}]
}

# A spare is free while its data inputs are on its group's tie and its output drives nothing. A
# spare flop's clock, reset and scan pins are connected from the start, and its output may
# drive the next stop of its own scan chain, through buffers and the hold delays.
proc spare_use {inst} {
  regexp {^spare_\d+_} [$inst getName] group
  set flop [expr {[$inst findITerm SCD] ne "NULL"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || ($flop && [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD})} {
      continue
    }
    set tied 0
    if {$net ne "NULL"} {
      foreach term [$net getITerms] {
        set driver [$term getInst]
        if {[$term isOutputSignal] && [string match sg13g2_tie* [[$driver getMaster] getName]] \
          && [string match $group* [$driver getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      return "[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
    }
  }
  set output [output_of $inst]
  set net [$output getNet]
  if {$net ne "NULL"} {
    set ends [net_ends $net]
    if {($flop && ([llength $ends] > 1 || ([llength $ends] == 1 && ![chain_stop [lindex $ends 0]]))) \
      || (!$flop && [llength [net_loads $net]] > 0)} {
      return "[[$output getMTerm] getName] on [$net getName]"
    }
  }
  return ""
}

# The spares stage names each spare after the cell that it placed (spare_07_sdfrbpq_1), and the
# repairs after placement may have resized a spare flop since. A spare counts as its placed cell
# in any drive strength and is taken as it is, because the frozen check counts a resized cell.
proc placed_cell {inst} {
  regsub {^spare_\d+_} [$inst getName] "" cell
  regsub {(_b)+$} $cell "" cell
  set master [[$inst getMaster] getName]
  if {[regsub {_\d+$} sg13g2_$cell ""] ne [regsub {_\d+$} $master ""]} {
    return ""
  }
  return sg13g2_$cell
}

# the free spares by the cell placed, in the database's order, each taken off as a gate uses it
set free [dict create]
set used 0
set listed [open $build/reports/metal_eco_used.rpt w]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set use [spare_use $inst]
  set cell [placed_cell $inst]
  set master [[$inst getMaster] getName]
  if {$use ne ""} {
    puts $listed "[$inst getName]\t$use"
    incr used
  } elseif {$cell eq ""} {
    puts "metal ECO: [$inst getName] ($master) is not the cell of its name in any drive strength, and is not offered"
  } else {
    dict lappend free $cell $inst
    if {$master ne $cell} {
      puts "metal ECO: [$inst getName] is offered as a $master"
    }
  }
}
close $listed
puts "metal ECO: $used spares used before the change, [tcl::mathop::+ 0 {*}[lmap spares [dict values $free] {llength $spares}]] free"

# free spares by function and present cell
set offered [dict create]
set listed [open $build/reports/metal_eco_offered.rpt w]
foreach {function cells} $makes {
  set counts [dict create]
  foreach {cell pins} $cells {
    if {[dict exists $free $cell]} {
      foreach inst [dict get $free $cell] {
        dict incr counts [[$inst getMaster] getName]
        dict set offered $inst 1
      }
    }
  }
  dict for {master count} $counts {
    puts $listed "$function\t$master\t$count"
  }
}
close $listed
puts "metal ECO: [dict size $offered] free spares offered for a function"

# each gate on the nearest spare that makes its function
set report [open $build/eco_cells.tsv w]
foreach gate $gates {
  set inputs [lassign $gate name function output]
  if {![dict exists $makes $function]} {
    error "$name: no spare makes $function"
  }
  set near [lsearch -inline -glob $inputs near=*]
  set pinned [lsearch -inline -glob $inputs spare=*]
  set inputs [lsearch -all -inline -not -regexp $inputs {^(near|spare)=}]
  set input_nets [lmap input $inputs {net_for $input}]
  set output_net [net_for $output]
  if {$near ne ""} {
    lassign [centroid [lmap pin [split [string range $near 5 end] ,] {pin_place [find_pin $pin]}]] ax ay
  } else {
    lassign [anchor [concat $input_nets [list $output_net]]] ax ay
  }
  # a gate pinned to one spare (spare=INSTANCE) takes it only while it is free
  set best ""
  if {$pinned ne ""} {
    set inst [$block findInst [string range $pinned 6 end]]
    if {$inst eq "NULL" || ![string match spare_* [$inst getName]]} {
      error "$name: no spare [string range $pinned 6 end]"
    }
    set cell [placed_cell $inst]
    if {![dict exists [dict get $makes $function] $cell]} {
      error "$name: [$inst getName] ([[$inst getMaster] getName]) does not make $function"
    }
    if {![dict exists $free $cell] || [lsearch -exact [dict get $free $cell] $inst] < 0} {
      error "$name: spare [$inst getName] is used ([spare_use $inst])"
    }
    set best [list 0 $inst $cell [dict get $makes $function $cell]]
  } else {
    set first 1
    foreach {cell pins} [dict get $makes $function] {
      if {![dict exists $free $cell]} {
        continue
      }
      foreach inst [dict get $free $cell] {
        lassign [$inst getLocation] x y
        set cost [expr {abs($x - $ax) + abs($y - $ay) + ($first ? 0 : $substitute_penalty)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $inst $cell $pins]
        }
      }
      set first 0
    }
  }
  if {$best eq ""} {
    error "$name: no free spare makes $function"
  }
  lassign $best cost inst cell pins
  set spares [dict get $free $cell]
  set index [lsearch -exact $spares $inst]
  dict set free $cell [lreplace $spares $index $index]
  set master [[$inst getMaster] getName]
  $inst setDoNotTouch 0

  # Inputs move off the group's tie, a flop's reset off its first register's net, and the output
  # onto its net. A net that a pin leaves keeps its dont-touch state: the ties have it, and a
  # functional reset net left with it would refuse the pins of a later change.
  # A spare flop already on the same reset stays where it is: the leaves of the reset tree carry
  # eight loads each, the fanout limit, so a ninth would break it.
  set connections {}
  foreach {pin input} $pins {
    set net [lindex $input_nets $input]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$name: [$inst getName] ($master) has no pin $pin"
    }
    set left [$iterm getNet]
    if {$pin eq "RESET_B" && [reset_source $left] ne "" && [reset_source $left] eq [reset_source $net]} {
      lappend connections $pin=[lindex $inputs $input]
      continue
    }
    set kept [$left isDoNotTouch]
    dict set touched [$left getName] 1
    $left setDoNotTouch 0
    $iterm disconnect
    $left setDoNotTouch $kept
    set joined [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $joined
    lappend connections $pin=[lindex $inputs $input]
  }
  # a spare flop's output stays on its scan chain, and the new loads join that net
  set out [output_of $inst]
  if {[$out getNet] ne "NULL"} {
    set chain [$out getNet]
    foreach iterm [$output_net getITerms] {
      $iterm disconnect
      $iterm connect $chain
    }
    if {[dict exists $places [$output_net getName]]} {
      dict set places [$chain getName] [dict get $places [$output_net getName]]
    }
    dict unset touched [$output_net getName]
    odb::dbNet_destroy $output_net
    set output_net $chain
    dict set aliases $output $chain
    dict set touched [$chain getName] 1
  } else {
    $out connect $output_net
  }
  lassign [$inst getLocation] x y
  dict lappend places [$output_net getName] [list $x $y]
  foreach net $input_nets {
    dict lappend places [$net getName] [list $x $y]
  }
  lappend connections [[$out getMTerm] getName]=$output
  puts $report [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%s" $name $function [$inst getName] $master \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $connections " "]]
}

# pins that move to the new nets
foreach move $moves {
  lassign $move pin iterm name
  set net [net_for $name]
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  puts $report "connect\t$pin\t$name"
}
close $report

# the touched nets are routed again, and nothing else moves
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental

# The router's own antenna cure may place a diode, which a metal-only change must not: on the
# base of 1be5a37 it put one beside a rerouted net, and sign-off's frozen check failed on it.
route_metal_only $route_bottom_layer $route_top_layer $build/reports/metal_eco_drc.rpt

# The router also moves neighbours of the changed nets, and a neighbour's new wire can break an
# antenna rule that its bridges leave (net10093 on Metal5 on the base of 1be5a37). Each such net
# is routed again from its global route, up to three rounds, and one that still breaks a rule
# stops the stage.
proc antenna_nets {report} {
  set nets {}
  set net ""
  set source [open $report]
  foreach line [split [read $source] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net $name
    } elseif {[string match *VIOLATED* $line] && $net ne "" && $net ni $nets} {
      lappend nets $net
    }
  }
  close $source
  return $nets
}
for {set round 1} {1} {incr round} {
  set report $build/reports/metal_eco_antenna.rpt
  check_antennas -report_file $report
  set broken [antenna_nets $report]
  if {[llength $broken] == 0} {
    break
  }
  if {$round > 3} {
    error "metal ECO: [join $broken {, }] still break an antenna rule after three rounds"
  }
  puts "metal ECO: round $round routes again [llength $broken] nets that break an antenna rule: [join $broken {, }]"
  global_route -start_incremental
  foreach name $broken {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    dict set touched $name 1
  }
  global_route -end_incremental
  route_metal_only $route_bottom_layer $route_top_layer $build/reports/metal_eco_drc.rpt
}

set listed [open $build/reports/metal_eco_nets.rpt w]
foreach name [lsort [dict keys $touched]] {
  puts $listed $name
}
close $listed
puts "metal ECO: [llength $gates] gates on spares, [llength $moves] pins moved, [dict size $touched] nets routed again"

write_db $build/fill.odb
write_def $build/fill.def
