# deliberate test bug: every register clone hands its loads back to the register that
# it was cloned from and is removed, so that cull-pipeline registers drive their
# loads as before cloning; the fanout check must refuse it.
source flow/meshlet_binner/setup.tcl
set source [expr {[info exists ::env(FAULT_IN)] ? $::env(FAULT_IN) : "build/meshlet_binner/7_final.odb"}]
set target [expr {[info exists ::env(FAULT_OUT)] ? $::env(FAULT_OUT) : $source}]
read_db $source
set block [ord::get_db_block]

set merged 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {![regexp {^(.*)_clone[0-9]+$} [$inst getName] -> name]} continue
  set register [$block findInst $name]
  if {$register eq "NULL"} continue
  set net [[$register findITerm QN] getNet]
  set clone_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  if {$clone_net eq "NULL"} continue
  foreach iterm [$clone_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  foreach bterm [$clone_net getBTerms] {
    $bterm disconnect
    $bterm connect $net
  }
  odb::dbNet_destroy $clone_net
  incr merged
}
puts "fault: $merged register clones merged into their registers"
write_db $target
