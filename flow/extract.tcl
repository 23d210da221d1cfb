# Sign-off's extraction of a level's DEF, run by the open OpenROAD: the kit's rules with the
# technology LEF's resistance of each cut, written as a nominal SPEF.
set ::tech_lef $::env(EXTRACT_TECH_LEF)
source flow/kit_resistance.tcl
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
dict for {layer ohms} [kit_resistance] {
  set found [[ord::get_db_tech] findLayer $layer]
  if {$found eq "NULL"} {
    error "no layer $layer in the technology"
  }
  if {[$found getType] eq "CUT"} {
    $found setResistance $ohms
  }
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
