set reports $build/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
report_design_area

set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
set summary [open $reports/${stage}_summary.rpt w]
foreach {name value} [list setup_wns_ns $setup setup_tns_ns $tns hold_wns_ns $hold] {
  puts [format "%-14s %.3f" $name $value]
  puts $summary [format "%-14s %.3f" $name $value]
}
close $summary

# scan_en tree
set block [ord::get_db_block]
set stack [list [[$block findBTerm $scan_enable_port] getNet]]
set buffers 0
set widest 0
while {[llength $stack] > 0} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set widest [expr {max($widest, [llength $loads])}]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}}]
    if {[llength [$inst getITerms]] <= 4 && [llength $outputs] == 1 && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
      incr buffers
      lappend stack [[lindex $outputs 0] getNet]
    }
  }
}
puts "scan_en tree: $buffers buffers, largest fanout $widest"
