set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set build $build_root/$level
set sdc_file $::env(SDC)
source flow/settings/kit.tcl
source flow/settings/$level.tcl
# a trial's settings over the level's, for the routing tests alone
if {[info exists ::env(TRIAL_SETTINGS)] && $::env(TRIAL_SETTINGS) ne ""} {
  source $::env(TRIAL_SETTINGS)
}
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

source flow/kit_resistance.tcl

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

# Sign-off's extraction of a written DEF: the open extractor on the kit's rules, then one copy a
# corner with the corner's capacitance scale. The router's own extractor read 7% more capacitance
# on the partition (median over its nets, 0.41 to 1.72 net by net) from the same rules and
# commands, so that timing on it missed sign-off's by up to 0.07 ns.
proc extract_signoff_rc {def spef} {
  set lefs [list $::tech_lef $::cell_lef $::sram_lef]
  foreach partition $::partitions {
    lappend lefs $::build_root/$partition/abstract/$partition.lef
  }
  set log [file rootname $spef].extract.log
  if {[catch {exec env EXTRACT_DEF=$def EXTRACT_LEFS=$lefs EXTRACT_SPEF=$spef EXTRACT_RULES=$::rcx_rules \
      EXTRACT_TECH_LEF=$::tech_lef $::env(OPENROAD) -no_init -exit flow/extract.tcl >& $log} message]} {
    error "extraction of $def failed ($message), see $log"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    error "no parasitics written to $spef, see $log"
  }
}

# the corner's copy of a nominal SPEF, capacitance scaled as sign-off scales it
proc corner_spef {spef corner} {
  set scale [dict get $::rc_corner_scale $corner]
  set corner_spef [file rootname $spef].$corner.spef
  set source [open $spef]
  set text [read $source]
  close $source
  if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text] != 1} {
    error "no capacitance unit of 1 PF in $spef"
  }
  set sink [open $corner_spef.[pid] w]
  puts -nonewline $sink $text
  close $sink
  file rename -force $corner_spef.[pid] $corner_spef
  return $corner_spef
}

# every loaded corner reads its own copy
proc read_signoff_rc {spef} {
  foreach loaded $::loaded_corners {
    set option {}
    if {[llength $::loaded_corners] > 1} {
      set option [list -corner $loaded]
    }
    read_spef {*}$option [corner_spef $spef $loaded]
  }
}

# The SRAMs' inputs keep more hold in hand than the rest, since their hold times are long and
# their arrivals move most with the wires. Their clock pins take more hold uncertainty while a
# hold repair runs, and the constraints' own value again after it.
proc repair_hold {script margin} {
  set extra [expr {$::macro_hold_margin - $margin}]
  set pins {}
  if {$extra > 0} {
    foreach cell [get_cells -hierarchical -filter "ref_name == $::sram_cell"] {
      lappend pins {*}[get_pins [get_full_name $cell]/*_CLK]
    }
  }
  if {[llength $pins] > 0} {
    set_clock_uncertainty -hold [expr {[constraint_hold_uncertainty] + $extra}] $pins
  }
  uplevel 1 $script
  if {[llength $pins] > 0} {
    unset_clock_uncertainty -hold $pins
  }
}

# the hold uncertainty that the long-life constraints set on every clock
proc constraint_hold_uncertainty {} {
  set file [open constraints/long_life.tcl]
  set text [read $file]
  close $file
  if {![regexp -line {^set_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]$} $text -> value]} {
    error "constraints/long_life.tcl sets no hold uncertainty on all clocks"
  }
  return $value
}
