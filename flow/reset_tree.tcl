# Designed distribution of the synchronized core reset. Timing repair strings buffer chains on so
# wide a net (25 buffers deep on the top's recovery path in release 1.3), so its buffers are taken
# out before the repairs and a tree of planned levels takes their place: each buffer stands at the
# middle of the loads it drives, at most the fanout limit a buffer, and the nets above the leaves
# are trunks, with the clock trunks' rule and layers. Its buffers and nets are kept from the repairs.

# The loads behind the root net's buffers, and those buffers. Where inverters count as repeaters
# (a net that the repair buffered in inverter pairs), a load behind an odd number of them is an error.
proc reset_tree_loads {root keep {inverters 0}} {
  set loads {}
  set buffers {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] && [$inst getName] ni $keep} {
        lappend buffers $inst
        lappend queue [list [[$inst findITerm X] getNet] $parity]
      } elseif {$inverters && [string match sg13g2_inv_* $master] && [$inst getName] ni $keep} {
        lappend buffers $inst
        lappend queue [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
      } elseif {[$inst getName] ni $keep} {
        if {$parity} {
          error "[$inst getName]/[[$iterm getMTerm] getName] takes [$root getName] inverted"
        }
        lappend loads $iterm
      }
    }
  }
  return [list $loads $buffers]
}

# near-equal groups of points {x y item}, cut along the longer side
proc reset_tree_split {points groups} {
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set first [expr {$groups / 2}]
  set cut [expr {round([llength $points] * double($first) / $groups)}]
  return [concat [reset_tree_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [reset_tree_split [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A kept instance (a spare flop) lets go of its kept flag while its pin moves.
proc reconnect_iterm {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  if {$net ne ""} {
    $iterm connect $net
  }
  $inst setDoNotTouch $kept
}

# root: the synchronized reset's net; keep: instances on it that stay as they are; prefix: of
# the tree's names; trunks: the block property that lists its trunks for the trunk rule, or none
proc build_reset_tree {root keep fanout cells {prefix reset_tree} {trunks_property reset_trunks} {inverters 0}} {
  set block [ord::get_db_block]
  lassign [reset_tree_loads $root $keep $inverters] loads buffers
  if {[llength $loads] == 0} {
    error "the reset net [$root getName] has no loads"
  }
  foreach iterm $loads {
    reconnect_iterm $iterm ""
  }
  foreach inst $buffers {
    set output [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && $output ne $root && [llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }

  set nodes [lmap iterm $loads {concat [iterm_point $iterm] [list $iterm]}]
  set level 0
  set nets {}
  set trunks {}
  while {1} {
    set master [[ord::get_db] findMaster [lindex $cells [expr {min($level, [llength $cells] - 1)}]]]
    set groups [expr {([llength $nodes] + $fanout - 1) / $fanout}]
    set next {}
    set index 0
    foreach group [reset_tree_split $nodes $groups] {
      set x [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / double([llength $group]))}]
      set name ${prefix}_${level}_$index
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm X] connect $net
      foreach node $group {
        reconnect_iterm [lindex $node 2] $net
      }
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      lappend nets $net
      if {$level > 0} {
        lappend trunks [$net getName]
      }
      lappend next [list $x $y [$inst findITerm A]]
      incr index
    }
    set nodes $next
    incr level
    if {[llength $nodes] == 1} {
      break
    }
  }
  [lindex $nodes 0 2] connect $root
  lappend trunks [$root getName]

  foreach net [concat $nets [list $root]] {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[string match ${prefix}_* [[$iterm getInst] getName]]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
  if {$trunks_property ne ""} {
    odb::dbStringProperty_create $block $trunks_property $trunks
  }
  puts [format "%s: %d loads, %d buffers taken out, %d levels, %d buffers" $prefix [llength $loads] \
    [llength $buffers] $level [llength $nets]]
}

# the trunks of the reset tree take the clock trunks' rule and layers
proc rule_reset_trunks {} {
  set property [odb::dbStringProperty_find [ord::get_db_block] reset_trunks]
  if {$property eq "NULL"} {
    return
  }
  # as clock nets the router keeps them on the clock layers when it reroutes around congestion
  foreach name [$property getValue] {
    [[ord::get_db_block] findNet $name] setSigType CLOCK
    assign_ndr -ndr $::trunk_rule -net $name
    keep_net_on_layers [sta::find_net $name] $::trunk_layers $::trunk_min_length
  }
  puts "reset trunks: [llength [$property getValue]] nets on $::trunk_layers with rule $::trunk_rule"
}
