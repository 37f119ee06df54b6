# deliberate test bug: a chain of 1,001 delay cells is put in front of one flop's
# data pin, as a hold repair without a limit would, and the hold cell count must refuse it.
set source [expr {[info exists ::env(FAULT_IN)] ? $::env(FAULT_IN) : "build/meshlet_binner/7_final.odb"}]
set target [expr {[info exists ::env(FAULT_OUT)] ? $::env(FAULT_OUT) : $source}]
read_db $source
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]

set flop ""
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set data_pin [$flop findITerm D]
set feed [$data_pin getNet]
$data_pin disconnect
lassign [$flop getLocation] x y
for {set index 1} {$index <= 1001} {incr index} {
  set cell [odb::dbInst_create $block $delay hold_chain$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $feed
  set feed [odb::dbNet_create $block hold_chain_net$index]
  [$cell findITerm Y] connect $feed
}
$data_pin connect $feed
puts "hold fault: 1001 delay cells in front of [$flop getName]/D"
write_db $target
