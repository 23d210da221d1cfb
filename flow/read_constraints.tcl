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
