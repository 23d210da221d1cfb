# register clock arrivals of each clock and corner, midway between early and late, as the port
# budgets count them; macros and clock gates are left out
set clock_lines {}
foreach clock [lmap item [all_clocks] {get_name $item}] {
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set times [dict values $pins]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend clock_lines [format "%-9s %-5s registers %6d latency %.3f to %.3f ns skew %.3f ns" \
      $clock $corner [llength $times] $low $high [expr {$high - $low}]]
  }
}

# A partition's registers count flat from the top: the arrival at its clock pin plus its own
# latencies, taken from its clock report.
foreach partition $partitions {
  set own [dict create]
  set source [open $build_root/$partition/reports/final_clock.rpt]
  foreach line [split [read $source] \n] {
    if {[regexp {^core_clk\s+(\S+)\s+registers\s+\d+\s+latency\s+(\S+) to (\S+) ns} $line -> corner low high]} {
      dict set own $corner [list $low $high]
    }
  }
  close $source
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
      continue
    }
    set pin [get_pins [$inst getName]/core_clk]
    foreach corner [dict keys $own] {
      with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
      if {![regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late]} {
        error "no clock arrival at [$inst getName]/core_clk in corner $corner"
      }
      lassign [dict get $own $corner] low high
      set arrival [expr {($early + $late) / 2.0}]
      lappend clock_lines [format "%-9s %-5s pin %.3f ns, registers flat %.3f to %.3f ns" \
        [$inst getName] $corner $arrival [expr {$arrival + $low}] [expr {$arrival + $high}]]
    }
  }
}

set clock_file [open $build/reports/${stage}_clock.rpt w]
foreach line $clock_lines {
  puts $line
  puts $clock_file $line
}
close $clock_file
