# The reset tree of a routed level at one corner: its levels, the insertion delay from the
# synchronized reset's driver to the loads, and the worst recovery and removal slack there.
source flow/load.tcl
read_db $build/final.odb
read_signoff_rc $build/final.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set property [odb::dbStringProperty_find $block reset_trunks]
if {$property eq "NULL"} {
  error "the layout has no reset tree"
}
set levels [dict create]
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^reset_tree_(\d+)_\d+$} [$inst getName] -> level]} {
    dict lappend levels $level [[$inst getMaster] getName]
    if {$level == 0} {
      lappend leaves $inst
    }
  }
}
set root [lindex [$property getValue] end]
set driver ""
foreach iterm [[$block findNet $root] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
if {$driver eq ""} {
  error "no driver on the reset tree's root net $root"
}
set start [get_property [get_pins $driver] arrival_max_rise]

set out [open $::env(OUT) w]
puts $out "reset tree at the $corner corner, from $driver"
foreach level [lsort -integer [dict keys $levels]] {
  set cells [dict create]
  foreach cell [dict get $levels $level] {
    dict incr cells $cell
  }
  puts $out "  level $level: [llength [dict get $levels $level]] buffers ($cells)"
}
set arrivals {}
set recovery {}
set removal {}
foreach leaf $leaves {
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend arrivals [expr {[get_property $pin arrival_max_rise] - $start}]
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend recovery [list [get_property $pin slack_max] [get_full_name $pin]]
      lappend removal [list [get_property $pin slack_min] [get_full_name $pin]]
    }
  }
}
set recovery [lsort -real -index 0 $recovery]
set removal [lsort -real -index 0 $removal]
puts $out [format "  loads %d, insertion from the driver %.3f to %.3f ns" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
puts $out [format "  recovery slack %.3f ns at %s" {*}[lindex $recovery 0]]
puts $out [format "  removal slack %.3f ns at %s" {*}[lindex $removal 0]]
close $out
