# deliberate test bug: LVT and RVT cells are swapped for their SLVT twins until
# 30% of the standard cells are SLVT; the SLVT share check must refuse it.
set source [expr {[info exists ::env(FAULT_IN)] ? $::env(FAULT_IN) : "build/meshlet_binner/7_final.odb"}]
set target [expr {[info exists ::env(FAULT_OUT)] ? $::env(FAULT_OUT) : $source}]
read_db $source
set db [ord::get_db]
set cells {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match CORE* [[$inst getMaster] getType]]} continue
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  lappend cells $inst
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set wanted [expr {int(ceil(0.30 * [llength $cells]))}]
set swapped 0
foreach inst $cells {
  if {$slvt >= $wanted} break
  set name [[$inst getMaster] getName]
  if {![regsub {_(L|R)$} $name _SL twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr slvt
  incr swapped
}
puts "slvt fault: $swapped cells swapped, $slvt of [llength $cells] now SLVT"
write_db $target
