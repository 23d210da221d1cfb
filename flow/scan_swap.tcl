source flow/load.tcl
read_db $build/floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable
}

# the twin has two more pins, so each flop is made anew under its own name
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $scan_twins [$master getName]]} {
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
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan: $swapped flops swapped, $plain left plain"
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

write_db $build/scan_swap.odb
write_def $build/scan_swap.def
