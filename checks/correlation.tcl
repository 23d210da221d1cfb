# Slack of listed endpoints on one level's routed layout, one corner loaded, from given parasitics.
# ENDPOINTS holds lines "max|min NAME"; the result lines are "max|min NAME SLACK".
source flow/load.tcl
read_db $build/final.odb
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set source [open $::env(ENDPOINTS)]
set lines [split [string trim [read $source]] \n]
close $source
set result [open $::env(RESULT) w]
foreach line $lines {
  lassign $line side name
  if {[string first / $name] >= 0} {
    set object [get_pins -quiet $name]
  } else {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] != 1} {
    error "endpoint $name not found"
  }
  set slack [get_property $object slack_$side]
  if {![string is double -strict $slack]} {
    error "no $side slack at $name"
  }
  puts $result "$side $name $slack"
}
close $result

# every input pin's slow transition, clock pins marked, for the slew ratio
if {[info exists ::env(SLEWS)]} {
  set sink [open $::env(SLEWS) w]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      continue
    }
    set kind [expr {[llength [get_property $pin clocks]] > 0 ? "clock" : "data"}]
    puts $sink "$kind [get_full_name $pin] $slew"
  }
  close $sink
}
