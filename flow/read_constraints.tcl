# a query in the constraints that finds nothing is an error, not a warning
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query plain_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [plain_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}

read_sdc $sdc_file

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ""
  rename plain_$query $query
}
if {[llength $unmatched] > 0} {
  error "constraints match nothing: [join $unmatched {, }]"
}

# Repair pads the output streams' hold beyond the constraints. Judged flat, the partitions'
# registers put the mean clock arrival that the port budgets count from later than the level's own
# registers do, and output hold missed by 0.233 ns there.
if {$output_hold_pad > 0} {
  set_output_delay {*}[at_mean_arrival $output_hold_clock] -min [expr {-$output_hold_pad}] [get_ports $output_hold_ports]
}
