source flow/load.tcl
read_db $build/final.odb
read_signoff_rc $build/final.spef

# the source constraints as sign-off reads them, one corner a session, after the tree
set ::clock_tree_built 1
read_sdc $sdc_file

# the helper's pick for every port budget of the source
set source [open $sdc_file]
set lines [split [read $source] \n]
close $source
set picks {}
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    set words [set ::$name]
    if {[llength $words] != 4 || [lrange $words 0 2] ne [list -clock $clock -reference_pin]} {
      error "$sdc_file: $name is '$words', not a reference pin of $clock"
    }
    lappend picks [list $name $clock [get_full_name [lindex $words 3]]]
  } elseif {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
    continue
  } elseif {[regexp {mean_arrival|mean_clock|/opt/signoff} $line]} {
    error "$sdc_file: no rule for the line '$line'"
  }
}
if {[llength $picks] == 0} {
  error "$sdc_file: no port budget counts from the helper"
}

set out [open $::env(OUT) w]
puts $out [join $picks \n]
close $out
