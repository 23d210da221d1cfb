set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != [llength $macro_slots] / 2} {
  error "found [llength $macros] macros for [expr {[llength $macro_slots] / 2}] places"
}

foreach {pattern x} $macro_slots {
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro place $pattern matches [llength $found] macros"
  }
  set inst [lindex $found 0]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set y [expr {$core_ury - $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macro_orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %s at %.2f %.2f %s" [$inst getName] $x $y $macro_orientation]
}
