# The platform's wire model sets the vias at 2 ohms a cut, where the kit's technology LEF gives 20
# (Via1 to Via4). With the model's values the flow extracted 125 ohms on a clock trunk that
# sign-off extracted at 794, and saw hold at the fast corner 0.15 ns better. The estimates take the
# LEF's via resistance, and extraction every layer's.
proc kit_resistance {} {
  set source [open $::tech_lef]
  set layer ""
  set values [dict create]
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set values $layer $ohms
    } elseif {[regexp {^\s*VIA\s} $line]} {
      break
    }
  }
  close $source
  if {[dict size $values] == 0} {
    error "no layer resistance in $::tech_lef"
  }
  return $values
}

