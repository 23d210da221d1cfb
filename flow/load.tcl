set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set build $build_root/$level
set sdc_file $::env(SDC)
source flow/settings/kit.tcl
source flow/settings/$level.tcl
set_thread_count $threads
source flow/fence.tcl
source $::env(ROUTER_STEPS)
file mkdir $build/reports

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach partition $partitions {
  read_lef $build_root/$partition/abstract/$partition.lef
}

# placement times the slow corner alone; the repairs from the clock tree on see slow and fast
set loaded_corners [list $placement_corner]
if {[info exists ::env(CORNER)]} {
  set loaded_corners [list $::env(CORNER)]
} elseif {[info exists repair_stage]} {
  set loaded_corners $repair_corners
}
set corner [lindex $loaded_corners 0]
set corner_option {}
if {[llength $loaded_corners] > 1} {
  define_corners {*}$loaded_corners
}
foreach loaded $loaded_corners {
  if {[llength $loaded_corners] > 1} {
    set corner_option [list -corner $loaded]
  }
  set libraries [dict get $corners $loaded]
  read_liberty {*}$corner_option $platform_dir/lib/[lindex $libraries 0]
  read_liberty {*}$corner_option $sram_dir/lib/[lindex $libraries 1]
  foreach partition $partitions {
    read_liberty {*}$corner_option $build_root/$partition/abstract/$partition.$loaded.lib
  }
}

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

# the platform's wire model, with the vias of the LEF
proc read_wire_model {} {
  uplevel #0 {source $rc_script}
  dict for {layer ohms} [kit_resistance] {
    if {[[[ord::get_db_tech] findLayer $layer] getType] eq "CUT" && $layer ne "Cont"} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
}

proc use_kit_resistance {} {
  dict for {layer ohms} [kit_resistance] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# routed wires extracted with the LEF's resistance into a SPEF
proc extract_routed {spef} {
  use_kit_resistance
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
}
