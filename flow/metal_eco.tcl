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
    lappend moves [lrange $line 1 2]
  } else {
    lappend gates $line
  }
}
close $source

# each function, and the spare masters that make it: pins and the input that each takes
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
set outputs {sg13g2_nand2_1 Y sg13g2_a21oi_1 Y sg13g2_o21ai_1 Y sg13g2_nor2_1 Y sg13g2_inv_2 Y
  sg13g2_xnor2_1 Y sg13g2_buf_2 X sg13g2_buf_8 X sg13g2_xor2_1 X sg13g2_mux2_1 X sg13g2_sdfrbpq_1 Q}
# a substitute must be this much nearer than the plain gate to be taken
set substitute_penalty [expr {round($eco_substitute_penalty * $dbu)}]

# a pin named as in the netlist
proc find_pin {reference} {
  set cut [string last / $reference]
  set name [string range $reference 0 [expr {$cut - 1}]]
  set pin [string range $reference [expr {$cut + 1}] end]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm [string map {[ \\[ ] \\]} $pin]]
  }
  if {$iterm eq "NULL"} {
    error "no pin $reference"
  }
  return $iterm
}
proc pin_place {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# new nets and the places of their other ends, for choosing spares
set touched [dict create]
set places [dict create]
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
  lassign $move pin name
  dict lappend places [[net_for $name] getName] [pin_place [find_pin $pin]]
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

# the spares still free, by master
set free [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *tie* [[$inst getMaster] getName]]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# each gate on the nearest spare that makes its function
set report [open $build/eco_cells.tsv w]
foreach gate $gates {
  set inputs [lassign $gate name function output]
  if {![dict exists $makes $function]} {
    error "$name: no spare makes $function"
  }
  set near [lsearch -inline -glob $inputs near=*]
  set inputs [lsearch -all -inline -not -glob $inputs near=*]
  set input_nets [lmap input $inputs {net_for $input}]
  set output_net [net_for $output]
  if {$near ne ""} {
    lassign [centroid [lmap pin [split [string range $near 5 end] ,] {pin_place [find_pin $pin]}]] ax ay
  } else {
    lassign [anchor [concat $input_nets [list $output_net]]] ax ay
  }
  set best ""
  set first 1
  foreach {master pins} [dict get $makes $function] {
    if {![dict exists $free $master]} {
      continue
    }
    foreach inst [dict get $free $master] {
      lassign [$inst getLocation] x y
      set cost [expr {abs($x - $ax) + abs($y - $ay) + ($first ? 0 : $substitute_penalty)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $inst $master $pins]
      }
    }
    set first 0
  }
  if {$best eq ""} {
    error "$name: no free spare makes $function"
  }
  lassign $best cost inst master pins
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
  $inst setDoNotTouch 0

  # inputs off the group's tie, the output onto its net
  set connections {}
  foreach {pin input} $pins {
    set net [lindex $input_nets $input]
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    dict set touched [$tie getName] 1
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    $iterm connect $net
    lappend connections $pin=[lindex $inputs $input]
  }
  # a spare flop's output stays on its scan chain, and the new loads join that net
  set out [$inst findITerm [dict get $outputs $master]]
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
  lappend connections [dict get $outputs $master]=$output
  puts $report [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%s" $name $function [$inst getName] $master \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $connections " "]]
}

# pins that move to the new nets
foreach move $moves {
  lassign $move pin name
  set iterm [find_pin $pin]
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
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $build/reports/metal_eco_drc.rpt -verbose 1

set listed [open $build/reports/metal_eco_nets.rpt w]
foreach name [lsort [dict keys $touched]] {
  puts $listed $name
}
close $listed
puts "metal ECO: [llength $gates] gates on spares, [llength $moves] pins moved, [dict size $touched] nets routed again"

write_db $build/fill.odb
write_def $build/fill.def
