# The synthesized netlist ties every constant SRAM pin to one cell, and the repair then gives each
# pin a tie cell of its own (about 250 an SRAM). Pins of one value that lie close along the macro's
# edge share a tie cell here instead, placed beside them, and the repairs leave these nets alone.
# Partition pins keep the repair's ties, since antenna diodes join their nets later.
proc output_term {inst} {
  return [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
}

# The SRAM pins behind a tie cell, through the buffers and inverters that synthesis put after
# it, each with its constant value.
proc tie_macro_pins {net value} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::sram_cell} {
      lappend pins [list $term $value]
    } elseif {[string match sg13g2_buf_* $master]} {
      lappend pins {*}[tie_macro_pins [[output_term $inst] getNet] $value]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend pins {*}[tie_macro_pins [[output_term $inst] getNet] [expr {!$value}]]
    }
  }
  return $pins
}

# buffers and inverters left without loads go, back to the tie cell
proc remove_unloaded {inst} {
  set removed 0
  set net [[output_term $inst] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    return 0
  }
  set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? [$term getNet] : [continue]}}]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr removed
  foreach input $inputs {
    if {$input eq "NULL"} {
      continue
    }
    foreach term [$input getITerms] {
      if {[$term isOutputSignal] && [regexp {^sg13g2_(buf_|inv_|tie)} [[[$term getInst] getMaster] getName]]} {
        incr removed [remove_unloaded [$term getInst]]
      }
    }
  }
  return $removed
}

proc group_macro_ties {max_pins max_span} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set masters [dict create 0 [[ord::get_db] findMaster sg13g2_tielo] 1 [[ord::get_db] findMaster sg13g2_tiehi]]
  set created 0
  set removed 0

  # macro pins by macro and value, taken off their trees
  set by_macro [dict create]
  set drivers {}
  foreach tie [$block getInsts] {
    set master [[$tie getMaster] getName]
    if {![string match sg13g2_tie* $master]} {
      continue
    }
    set net [[output_term $tie] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach pin [tie_macro_pins $net [string equal $master sg13g2_tiehi]] {
      lassign $pin term value
      set driver [lindex [lmap other [[$term getNet] getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
      lappend drivers [[$driver getInst] getName]
      lassign [$term getAvgXY] found x y
      dict lappend by_macro [list [[$term getInst] getName] $value] [list [expr {$x / double($dbu)}] $term $y]
      $term disconnect
    }
  }
  foreach name [lsort -unique $drivers] {
    set driver [$block findInst $name]
    if {$driver ne "NULL"} {
      incr removed [remove_unloaded $driver]
    }
  }

  # pins in order along each edge, in groups within the span
  dict for {key pins} $by_macro {
    lassign $key macro_name value
    set master [dict get $masters $value]
    set box [[$block findInst $macro_name] getBBox]

    # the tie cells stand on the side of the pins, which a flipped macro has at its top
    lassign [lindex $pins 0] x term y
    if {$y > ([$box yMin] + [$box yMax]) / 2} {
      set tie_y [$box yMax]
    } else {
      set tie_y [expr {[$box yMin] - [$master getHeight]}]
    }
    set groups {}
    set group {}
    set start 0.0
    foreach pin [lsort -real -index 0 $pins] {
      lassign $pin x
      if {[llength $group] == $max_pins || ([llength $group] > 0 && $x - $start > $max_span)} {
        lappend groups $group
        set group {}
      }
      if {[llength $group] == 0} {
        set start $x
      }
      lappend group $pin
    }
    if {[llength $group] > 0} {
      lappend groups $group
    }

    foreach group $groups {
      set name tie_group_$created
      set cell [odb::dbInst_create $block $master $name]
      set group_net [odb::dbNet_create $block ${name}_net]
      [output_term $cell] connect $group_net
      set sum 0.0
      foreach pin $group {
        lassign $pin x term
        $term connect $group_net
        set sum [expr {$sum + $x}]
      }
      $cell setLocation [expr {round($sum / [llength $group] * $dbu)}] $tie_y
      $cell setPlacementStatus PLACED
      set_dont_touch [list $name ${name}_net]
      incr created
    }
  }
  puts "macro ties: $created shared tie cells, $removed cells of the old tie trees removed"
}
