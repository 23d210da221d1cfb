source flow/load.tcl
read_db $build/global_place.odb
set block [ord::get_db_block]

# registers on the core clock keep a reset only inside the core reset synchronizer
set kept 0
set removed 0
foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
  set reset [[$iterm getInst] findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    continue
  }
  if {[string match u_core_reset_sync.* [[$iterm getInst] getName]]} {
    incr kept
  } else {
    $reset disconnect
    incr removed
  }
}
if {$kept == 0} {
  error "no register of u_core_reset_sync on $clock_port"
}
puts "raw reset case: $removed register resets taken off, $kept left on the synchronizer"

file mkdir $::env(CASE_ROOT)/$level
write_db $::env(CASE_ROOT)/$level/global_place.odb
