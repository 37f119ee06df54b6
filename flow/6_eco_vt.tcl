# Threshold swaps on the routed database, after the ECO stage. The ECO stage times
# the cells that it adds without their wires until they are routed, so a delay cell
# that it puts on a long net can miss setup once the net is extracted (run 35: a
# delay cell on the replay_ready input net, -83.6 ps at SS to the replay output
# gate's enable). Each cell on a path below the setup margin at SS on the ECO
# stage's extraction is given the SLVT master of its footprint, whose LEF differs
# only in the threshold implant layer, so that every wire and via stays as routed.
# The stage fails unless setup then meets the margin at SS and hold at each corner
# stays at the margin or at its value before the swaps, whichever is lower.
source flow/common.tcl
set vt_setup_margin_ps 12
set vt_passes 4

read_stage 6_eco
read_spef -corner slow $build/6_eco.spef
read_spef -corner fast $build/6_eco.spef
set ::clock_tree_built 1
read_constraints

proc figures {} {
  set result {}
  foreach corner {slow fast} {
    dict set result $corner setup [sta::worst_slack -max -corner $corner]
    dict set result $corner hold [sta::worst_slack -min -corner $corner]
  }
  return $result
}

# the SLVT master of the same footprint, or nothing for a register, clock gate,
# latch or a cell that is SLVT already or has no SLVT twin
proc slvt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $base]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_SL
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

set before [figures]
set swaps {}
for {set pass 1} {$pass <= $vt_passes} {incr pass} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $vt_setup_margin_ps]
  if {[llength $paths] == 0} {
    break
  }
  set changed 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set master [[$inst getMaster] getName]
      set twin [slvt_twin $master]
      if {$twin eq ""} {
        continue
      }
      replace_cell [$inst getName] $twin
      dict set swaps [$inst getName] [list $master $twin]
      incr changed
    }
  }
  puts "eco vt: pass $pass, [llength $paths] endpoints below the margin, $changed cells swapped"
  if {$changed == 0} {
    break
  }
}
set after [figures]

set file [open $build/6_eco_vt.rpt w]
puts $file [format "%-28s %10s %10s" "" before after]
foreach corner {slow fast} {
  foreach check {setup hold} {
    puts $file [format "%-28s %10.1f %10.1f" "$corner $check worst slack ps" \
      [dict get $before $corner $check] [dict get $after $corner $check]]
  }
}
puts $file "cells swapped to SLVT [dict size $swaps]"
dict for {name masters} $swaps {
  puts $file "  $name [lindex $masters 0] -> [lindex $masters 1]"
}
close $file
puts [exec cat $build/6_eco_vt.rpt]
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end

set problems {}
if {[dict get $after slow setup] < $vt_setup_margin_ps} {
  lappend problems "setup at SS [format %.1f [dict get $after slow setup]] ps is below the margin"
}
foreach corner {slow fast} {
  set floor [expr {min($hold_margin_ps, [dict get $before $corner hold])}]
  if {[dict get $after $corner hold] < $floor - 0.05} {
    lappend problems "hold at $corner fell to [format %.1f [dict get $after $corner hold]] ps"
  }
}
if {[llength $problems]} {
  error "eco vt: [join $problems {; }]"
}
write_stage 6_eco_vt
