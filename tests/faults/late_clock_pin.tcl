# deliberate test bug: the clock pin of one flop is fed through three delay cells,
# which the clock tree check must refuse on skew.
set source [expr {[info exists ::env(FAULT_IN)] ? $::env(FAULT_IN) : "build/meshlet_binner/7_final.odb"}]
set target [expr {[info exists ::env(FAULT_OUT)] ? $::env(FAULT_OUT) : $source}]
read_db $source
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

set flop ""
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set clock_pin [$flop findITerm CLK]
set feed [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y
for {set index 1} {$index <= 3} {incr index} {
  set cell [odb::dbInst_create $block $delay late_clock_delay$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $feed
  set feed [odb::dbNet_create $block late_clock_net$index]
  $feed setSigType CLOCK
  [$cell findITerm Y] connect $feed
}
$clock_pin connect $feed
puts "clock fault: [$flop getName] clocked through three HB4xp67 cells"
write_db $target
