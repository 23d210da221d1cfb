# registers join a region by name, and their logic follows through the fan-in cones
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $inst] getName] 1
}

set owner [dict create]
set groups [dict create]
foreach {name patterns} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  dict set groups $name [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {![dict exists $registers [$inst getName]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        if {[dict exists $owner [$inst getName]]} {
          error "[$inst getName] falls in two regions"
        }
        dict set owner [$inst getName] $name
        break
      }
    }
  }
}

proc fan_in_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend drivers [$driver getInst]
      }
    }
  }
  return $drivers
}

set cone_owner [dict create]
foreach {inst_name region} $owner {
  set stack [fan_in_drivers [$block findInst $inst_name]]
  while {[llength $stack] > 0} {
    set inst [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set name [$inst getName]
    if {[dict exists $registers $name] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[dict exists $cone_owner $name]} {
      if {[dict get $cone_owner $name] ne $region} {
        dict set cone_owner $name shared
      }
      continue
    }
    dict set cone_owner $name $region
    lappend stack {*}[fan_in_drivers $inst]
  }
}

# cell area of each region, flops counted at their scan size
set region_area [dict create]
foreach name [dict keys $groups] {
  dict set region_area $name 0.0
}
dict for {name region} [dict merge $cone_owner $owner] {
  if {$region eq "shared"} {
    continue
  }
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  [dict get $groups $region] addInst $inst
  dict set region_area $region [expr {[dict get $region_area $region] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# The regions share the strip under the macros from west to east in proportion to their cell
# area, so that the FFT keeps its order along the data flow at one density.
set strip_east $core_llx
foreach inst $macros {
  set strip_east [expr {max($strip_east, [[$inst getBBox] xMax] / double($dbu) + $macro_halo_x)}]
}
set strip_top [expr {$macro_bottom - $macro_halo_y}]
set total [tcl::mathop::+ {*}[dict values $region_area]]
set x $core_llx
foreach name [dict keys $groups] {
  set width [expr {($strip_east - $core_llx) * [dict get $region_area $name] / $total}]
  set x2 [expr {round(($x + $width) / $site_width) * $site_width}]
  set region [[dict get $groups $name] getRegion]
  odb::dbBox_create $region [expr {round($x * $dbu)}] [expr {round($core_lly * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($strip_top * $dbu)}]
  set density [expr {[dict get $region_area $name] / (($x2 - $x) * ($strip_top - $core_lly))}]
  puts [format "region %s: %.1f %.1f %.1f %.1f um, %d cells, %.0f um2, %.1f%% before repair" $name \
    $x $core_lly $x2 $strip_top [llength [[dict get $groups $name] getInsts]] [dict get $region_area $name] [expr {100 * $density}]]
  set x $x2
}
