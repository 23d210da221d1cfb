source flow/load.tcl
set stage $::env(STAGE)
set spef $::env(SPEF)
file mkdir [file dirname $spef]

read_db $build/$stage.odb
read_wire_model

# a routed level is extracted as sign-off extracts it, with a copy a corner; a placed one is
# estimated from where its cells stand
if {$stage eq "place"} {
  estimate_parasitics -placement -spef_file $spef
} else {
  write_def [file rootname $spef].def
  extract_signoff_rc [file rootname $spef].def $spef
  foreach loaded {slow fast} {
    corner_spef $spef $loaded
  }
}
if {![file exists $spef] || [file size $spef] == 0} {
  error "no parasitics written to $spef"
}

# the netlist from the same database, so that every SPEF net is found in it
write_verilog $::env(NETLIST)
