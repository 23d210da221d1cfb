set block [ord::get_db_block]
set dbu [$block getDefUnits]
set faults {}

# constraints cover every endpoint and every register has a clock
set setup_report $build/reports/${stage}_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report
set findings [open $setup_report]
foreach line [split [read $findings] \n] {
  if {[regexp -nocase {unconstrained|unclocked|no clock} $line]} {
    lappend faults "check_setup: $line"
  }
}
close $findings

# macros are fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set far [$other getBBox]
    if {[string compare [$other getName] $name] > 0
        && [$box xMax] > [$far xMin] && [$far xMax] > [$box xMin]
        && [$box yMax] > [$far yMin] && [$far yMax] > [$box yMin]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}

# every supply pin is on its net and both nets form one grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
# cells touch the rails only once they are legalized
set grid_options [expr {$stage eq "scan_stitch" ? {-floorplanning} : {}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options -error_file $build/reports/${stage}_grid_$net.rpt} message]} {
    lappend faults "$net grid: $message"
  }
}

set report [open $build/reports/${stage}_checks.rpt w]
foreach fault $faults {
  puts $report $fault
}
close $report
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "fault: $fault"
  }
  error "[llength $faults] layout faults, see $build/reports/${stage}_checks.rpt"
}
puts "checks: constraints, macros and supplies clean"
