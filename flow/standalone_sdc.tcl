set sdc_file $::env(SDC)
set out_file $::env(OUT)
set corner $::env(CORNER)

# reference pins of the corner, from flow/reference_pins.tcl
set pins_file [file rootname $out_file].pins
set source [open $pins_file]
set references {}
foreach line [split [string trim [read $source]] \n] {
  if {[llength $line] != 3} {
    error "$pins_file: no rule for the line '$line'"
  }
  lassign $line name clock pin
  if {[dict exists $references $clock]} {
    error "$pins_file: two reference pins of $clock"
  }
  dict set references $clock $pin
}
close $source
set used {}

# A query returns one word a pattern, marked so that the command that takes it can write the
# query out again. Loops and variables of the source then leave only literal queries behind. Note
# that a query is written where its result is used, so a variable that kept all_clocks before a
# later create_clock would widen in the copy.
set mark \x1f
proc query {command args} {
  if {[llength $args] == 0 || [string match -* [lindex $args 0]] || [llength $args] > 1} {
    return [list $::mark[join [lmap word [list $command {*}$args] {list $word}]]]
  }
  lmap pattern [lindex $args 0] {string cat $::mark $command $::mark $pattern}
}

# one argument of an SDC command, as it is written
proc written_argument {argument} {
  if {[catch {llength $argument}] || [string first $::mark $argument] < 0} {
    return [list $argument]
  }
  set command ""
  set patterns {}
  set calls {}
  foreach word $argument {
    set fields [split [string range $word 1 end] $::mark]
    if {[string index $word 0] ne $::mark} {
      error "the argument '$argument' mixes queries and values"
    } elseif {[llength $fields] == 1} {
      lappend calls "\[[lindex $fields 0]\]"
    } elseif {$command ne "" && [lindex $fields 0] ne $command} {
      error "the argument '$argument' mixes [lindex $fields 0] and $command"
    } elseif {[regexp {[\s{}\\"]} [lindex $fields 1]]} {
      error "no rule for writing the pattern '[lindex $fields 1]'"
    } else {
      set command [lindex $fields 0]
      lappend patterns [lindex $fields 1]
    }
  }
  if {[llength $calls] > 1 || ([llength $calls] == 1 && [llength $patterns] > 0)} {
    error "the argument '$argument' holds more than one query"
  } elseif {[llength $calls] == 1} {
    return [lindex $calls 0]
  }
  set text [join $patterns]
  if {[llength $patterns] > 1 || [regexp {[\[\]$;]} $text]} {
    set text "{$text}"
  }
  return "\[$command $text\]"
}

set written {}
proc write_command {command args} {
  lappend ::written [join [list $command {*}[lmap argument $args {written_argument $argument}]]]
  return ""
}

# The helper's line becomes a note on the reference, and its reference pin is taken from the
# corner's pins.
proc source_file {path} {
  if {$path eq "/opt/signoff/sdc.tcl"} {
    lappend ::written \
      "# Port budgets count from the register clock pin nearest the mean clock arrival of the routed" \
      "# layout at the $::corner corner. Another corner picks another register and has a file of its own."
    set ::helper 1
    return ""
  }
  if {[file tail $path] ne "long_life.tcl"} {
    error "$::sdc_file: no rule for sourcing $path"
  }
  set source [open $path]
  set text [read $source]
  close $source
  read_commands $text 0
}

set helper 0
proc reference_pin {clock} {
  if {!$::helper} {
    error "$::sdc_file: at_mean_arrival before the helper is sourced"
  }
  if {![dict exists $::references $clock]} {
    error "$::pins_file: no reference pin of $clock"
  }
  dict set ::used $clock 1
  list -clock $clock -reference_pin [list [string cat $::mark get_pins $::mark [dict get $::references $clock]]]
}

# every command of a script, with its comments and blank lines when asked
proc read_commands {text keep_comments} {
  set command ""
  foreach line [split [string trimright $text \n] \n] {
    append command $line
    if {![info complete $command\n]} {
      append command \n
      continue
    }
    if {[string trim $command] eq "" || [string index [string trim $command] 0] eq "#"} {
      if {$keep_comments} {
        lappend ::written $command
      }
    } else {
      $::reader eval $command
    }
    set command ""
  }
}

# the source read as a timer reads it, with every other command written out
set reader [interp create]
$reader eval [list info script $sdc_file]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells
                 all_inputs all_outputs all_clocks all_registers current_design} {
  interp alias $reader $command {} query $command
}
interp alias $reader source {} source_file
interp alias $reader at_mean_arrival {} reference_pin
interp alias $reader mean_clock_arrival {} error "$sdc_file: no rule for mean_clock_arrival"
interp alias $reader unknown {} write_command
set source [open $sdc_file]
read_commands [read $source] 1
close $source
interp delete $reader

if {[lsort [dict keys $used]] ne [lsort [dict keys $references]]} {
  error "$sdc_file: the helper gives [dict keys $used], the reference pins are for [dict keys $references]"
}

# blank lines kept single, and none at the end
set lines {}
foreach line $written {
  if {$line ne "" || ([llength $lines] > 0 && [lindex $lines end] ne "")} {
    lappend lines $line
  }
}
if {[lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}

set out [open $out_file.new w]
puts $out [join $lines \n]
close $out
file rename -force $out_file.new $out_file
