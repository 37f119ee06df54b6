source flow/common.tcl
read_stage 6_route
set_dont_use $layout_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc read_extraction {name} {
  global build platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef -corner slow $build/$name.spef
  read_spef -corner fast $build/$name.spef
}

proc slow_slew_violations {} {
  tee -quiet -variable log {report_check_types -max_slew -violators -scenes slow}
  return [regexp -all {VIOLATED} $log]
}

proc timing_figures {} {
  set figures {}
  foreach corner {slow fast} {
    dict set figures $corner setup [sta::worst_slack -max -corner $corner]
    dict set figures $corner hold [sta::worst_slack -min -corner $corner]
  }
  dict set figures slew [slow_slew_violations]
  return $figures
}

# extracted timing before
# The constraints are read after the parasitics, so that the port budgets count
# from the same clock arrivals as at sign-off.
define_process_corner -ext_model_index 0 X
read_extraction 6_eco.before
set ::clock_tree_built 1
read_constraints
set before [timing_figures]
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -violators -scenes slow

# cells and nets before repair
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set placement([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  set terms [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  set connections([$net getName]) [lsort [concat $terms [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

global_route -start_incremental

# slew and hold repair
# Each repair runs only on a real miss, because any new cell makes the router take
# every net again, at the cost of a full detailed route. New nets are timed without
# wires until they are routed, so slew is repaired to 8% under the limit.
if {[dict get $before slew] > 0} {
  repair_design -slew_margin 8
}
# Hold is repaired with the HB delay cells, because chains of BUFx2 crowded the
# pin window of the vertex memory. repair_timing takes BUFx2 whenever it may, so
# the plain buffers are barred while the delay cells are freed.
if {min([dict get $before slow hold], [dict get $before fast hold]) < 0} {
  set buffers [get_lib_cells {*/BUF*}]
  set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set_dont_use $buffers
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 2
  unset_dont_use $buffers
  set_dont_use $delay_cells
}

# Cells that kept their master and place are locked, so that only new and resized cells move.
set added {}
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists placement($name)]} {
    dict incr added [[$inst getMaster] getName]
  } elseif {[lindex $placement($name) 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [tcl::mathop::+ {*}[dict values $added]] cells added ($added), $resized resized"

# Wires go on every net whose pins changed or moved, so that the router
# connects them again from their new guides.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placement($name)]
      && $placement($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  set terms [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  set now [lsort [concat $terms [lmap bterm [$net getBTerms] {$bterm getName}]]]
  if {![info exists connections($name)] || $connections($name) ne $now} {
    dict set changed $name $net
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed] nets to reroute"
global_route -end_incremental -congestion_report_file $build/6_eco.congestion.rpt

# detailed route
# The router takes every net again in its first pass, which costs as much as the
# first pass of the full route, so it runs only when a net changed.
if {[dict size $changed]} {
  set_thread_count $route_threads
  detailed_route -output_drc $build/6_eco.drc.rpt -droute_end_iter 8 -verbose 1
} else {
  file copy -force $build/6_route.drc.rpt $build/6_eco.drc.rpt
}
set file [open $build/6_eco.drc.rpt]
set route_violations [regexp -all -line {^violation type} [read $file]]
close $file
puts "eco: $route_violations routing violations left"
write_stage 6_eco

# extracted timing after
read_extraction 6_eco
set after [timing_figures]
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

set file [open $build/6_eco.rpt w]
puts $file [format "%-28s %10s %10s" "" before after]
foreach corner {slow fast} {
  foreach check {setup hold} {
    puts $file [format "%-28s %10.1f %10.1f" "$corner $check worst slack ps" \
      [dict get $before $corner $check] [dict get $after $corner $check]]
  }
}
puts $file [format "%-28s %10d %10d" "slow max slew violations" [dict get $before slew] [dict get $after slew]]
puts $file "cells added [tcl::mathop::+ {*}[dict values $added]] ($added)"
puts $file "cells resized $resized"
puts $file "routing violations $route_violations"
close $file
