# the router's own extraction of a routed level, nominal, as its routed repairs see the wires
source flow/load.tcl
read_db $build/final.odb
extract_routed $::env(SPEF)
