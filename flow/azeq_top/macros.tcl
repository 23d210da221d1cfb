set partition_insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partition_insts]
set y $south_margin
foreach inst $partition_insts {
  place_macro -macro_name [$inst getName] -location [list $west_margin $y] -orientation $partition_orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "partition %s at %.2f %.2f" [$inst getName] $west_margin $y]
  set y [expr {$y + $partition_height + $partition_channel}]
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_cell && [string match $bank_pattern [$inst getName]]} {
    lappend banks $inst
  }
}
if {[llength $banks] != [llength $bank_orientations]} {
  error "found [llength $banks] banks for [llength $bank_orientations] places"
}
set banks [lmap name [lsort -dictionary [lmap inst $banks {$inst getName}]] {$block findInst $name}]

# a bank's pins face a logic band: above an MX bank, below an R0 bank that has another bank beneath
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set stack 0.0
set spacing {}
foreach orientation $bank_orientations index [lsearch -all $bank_orientations *] {
  set next [lindex $bank_orientations [expr {$index + 1}]]
  set after [expr {$orientation eq "MX" || $next eq "R0" ? $bank_band : ($next ne "" ? $bank_group_gap : 0.0)}]
  lappend spacing $after
  set stack [expr {$stack + $bank_height + $after}]
}

# the stack sits at mid-height, where the taps of all four partitions meet
set y [expr {round((($core_lly + $core_ury) / 2.0 - $stack / 2.0) / $row_height) * $row_height}]
foreach inst $banks orientation $bank_orientations after $spacing {
  place_macro -macro_name [$inst getName] -location [list $column_llx $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "bank %s at %.2f %.2f %s" [$inst getName] $column_llx $y $orientation]
  set y [expr {$y + $bank_height + $after}]
}
set macros [concat $partition_insts $banks]
