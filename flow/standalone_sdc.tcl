source flow/settings/kit.tcl
set sdc_file $::env(SDC)
set out_file $::env(OUT)

# reference pins of each corner, from the sessions of flow/reference_pins.tcl
set pins {}
foreach corner [dict keys $corners] {
  set pins_file [file rootname $out_file].$corner.pins
  set source [open $pins_file]
  foreach line [split [string trim [read $source]] \n] {
    if {[llength $line] != 3} {
      error "$pins_file: no rule for the line '$line'"
    }
    lassign $line name clock pin
    dict set pins $corner $name [list $clock $pin]
  }
  close $source
}

# the block that stands for the helper's lines
set first [lindex [dict keys $corners] 0]
set names [dict keys [dict get $pins $first]]
set block {}
lappend block \
  "# reference pins, written by flow/standalone_sdc.tcl from the routed layout" \
  "# The port budgets count from the register clock pin nearest the mean clock arrival of this" \
  "# layout. That register differs by corner, so the timer names its corner in azeq_corner" \
  "# ([join [dict keys $corners] {, }]) before it reads this file." \
  "if {!\[info exists ::azeq_corner\]} {" \
  "    error \"set azeq_corner to one of [dict keys $corners] before reading [file tail $out_file]\"" \
  "}" \
  "switch \$::azeq_corner {"
foreach corner [dict keys $corners] {
  if {[lsort [dict keys [dict get $pins $corner]]] ne [lsort $names]} {
    error "the reference pins of $corner are for [dict keys [dict get $pins $corner]], not $names"
  }
  lappend block "    $corner {"
  foreach name $names {
    lassign [dict get $pins $corner $name] clock pin
    lappend block "        set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
  }
  lappend block "    }"
}
lappend block \
  "    default {" \
  "        error \"azeq_corner is \$::azeq_corner, not one of [dict keys $corners]\"" \
  "    }" \
  "}"

# the source, with the helper's lines replaced
set source [open $sdc_file]
set lines [split [string trimright [read $source] \n] \n]
close $source
set written {}
set replaced {}
set helper 0
foreach line $lines {
  if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
    lappend written {*}$block
    incr helper
  } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    if {$helper != 1 || ![dict exists $pins $first $name] || [lindex [dict get $pins $first $name] 0] ne $clock} {
      error "$sdc_file: no reference pin of $clock for $name here"
    }
    lappend replaced $name
  } elseif {[regexp {mean_arrival|mean_clock|/opt/signoff} $line]} {
    error "$sdc_file: no rule for the line '$line'"
  } else {
    lappend written $line
  }
}
if {[lsort $replaced] ne [lsort $names]} {
  error "$sdc_file: the helper gives $replaced, the reference pins are for $names"
}

set out [open $out_file.new w]
puts $out [join $written \n]
close $out
file rename -force $out_file.new $out_file
