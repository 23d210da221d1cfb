source flow/load.tcl
read_db $build/eco.odb

# plain fill only, because the decap cells break M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/fill.odb
write_def $build/fill.def
