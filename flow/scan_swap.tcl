source flow/load.tcl
read_db $build/floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable
}

# A register of a shift register whose data come straight from the stage before, on the same
# clock, stays plain: shifting the register shifts the chain, so only the first stage needs the
# scan input. The stitch follows the data path behind each first stage.
proc in_shift_register {inst} {
  foreach pattern $::scan_shift_registers {
    if {[string match $pattern [$inst getName]]} {
      return [dict exists $::scan_twins [[$inst getMaster] getName]]
    }
  }
  return 0
}
proc shift_follower {inst} {
  if {![in_shift_register $inst]} {
    return 0
  }
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    return 0
  }
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      return [expr {[[$iterm getMTerm] getName] eq "Q" && [in_shift_register $driver]
        && [[$driver findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
    }
  }
  return 0
}
set followers [dict create]
foreach inst [$block getInsts] {
  if {[shift_follower $inst]} {
    dict set followers [$inst getName] 1
  }
}

# the twin has two more pins, so each flop is made anew under its own name
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $scan_twins [$master getName]] || [dict exists $followers [$inst getName]]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins [$master getName]]]
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]] && ![dict exists $followers [$inst getName]]} {
    incr plain
  }
}
puts "scan: $swapped flops swapped, [dict size $followers] kept plain in shift registers, $plain left plain"
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

write_db $build/scan_swap.odb
write_def $build/scan_swap.def
