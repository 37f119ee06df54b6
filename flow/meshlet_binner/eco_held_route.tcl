source flow/common.tcl

# The settings stay in this stage, so that a change here leaves the earlier stages'
# keys alone. Every session of the stage runs on twelve threads: the held route's first
# two passes read the whole block and took 14 minutes of its 16 on six threads, with a
# peak of 13 GB (run 33). Hold is repaired with the margin of every hold repair (setup file), and
# the database is passed on unchanged only when it meets that margin as well.
set eco_threads 12
set eco_hold_margin_ps $hold_margin_ps
set eco_setup_margin_ps 12
set eco_route_attempts 6
set_thread_count $eco_threads

# Extraction rewrites every wire of the block and drops the router's patches (run 13:
# 3.3 million wire entries became 0.6 million). It therefore runs in sessions of its
# own, on the routed database before the repair and on the written database after it.
proc run_session {name script} {
  global build eco_threads
  set file [open $build/$name.tcl w]
  puts $file "source flow/common.tcl\nset_thread_count $eco_threads\n$script"
  close $file
  set status [catch {exec openroad -no_init -no_splash -threads $eco_threads -exit $build/$name.tcl >& $build/$name.log}]
  puts "eco: session $name ended with status $status, log in $build/$name.log"
  return $status
}

# The session's own script and log take the suffix .extract, since the extraction
# of the written database is named 6_eco, and a log of that name would overwrite
# the stage's own log while make still writes to it (run 20).
proc extract_session {name stage} {
  global build
  run_session $name.extract [subst -nocommands {
    read_db $build/$stage.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file \$platform_dir/rcx_patterns.rules
    write_spef $build/$name.spef
  }]
}

proc read_extraction {name} {
  global build
  read_spef -corner slow $build/$name.spef
  read_spef -corner fast $build/$name.spef
}

proc timing_figures {} {
  set figures {}
  foreach corner {slow fast} {
    dict set figures $corner setup [sta::worst_slack -max -corner $corner]
    dict set figures $corner hold [sta::worst_slack -min -corner $corner]
    tee -quiet -variable log [list report_checks -path_delay min -scenes $corner -group_path_count 1000 -slack_max 0 -format end]
    dict set figures $corner hold_endpoints [regexp -all {VIOLATED} $log]
  }
  tee -quiet -variable log {report_check_types -max_slew -violators -scenes slow}
  dict set figures slew [regexp -all {VIOLATED} $log]
  tee -quiet -variable log [list report_checks -path_delay max -scenes slow -group_path_count 1000 -slack_max 0 -format end]
  dict set figures slow setup_endpoints [regexp -all {VIOLATED} $log]
  return $figures
}

proc report_timing {} {
  foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 12 -format end
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
  }
  # the worst setup path in full, for the run record
  report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1
}

# extracted timing before
# The constraints are read after the parasitics, so that the port budgets count
# from the same clock arrivals as at sign-off.
if {[extract_session 6_eco.before 6_route]} {
  error "eco: extraction of the routed database failed"
}
read_stage 6_route
read_extraction 6_eco.before
set ::clock_tree_built 1
read_constraints
set before [timing_figures]

# clock arrivals at the registers on the extraction, for the stage report; a
# register moved here to another leaf needs hold repair again on every path into it
# (run 30: 250 registers moved, 420 hold endpoints, and the incremental global route
# then stopped on congestion), so the tree is balanced before global route alone
source flow/scan.tcl
source flow/meshlet_binner/clock_balance.tcl
set clock_values [lsort -real [dict values [flop_arrivals]]]
set clock_mean [expr {[tcl::mathop::+ {*}$clock_values] / [llength $clock_values]}]
puts [format "eco: register clock arrivals at SS (late) mean %.1f ps, spread %.1f ps" \
  $clock_mean [expr {[lindex $clock_values end] - [lindex $clock_values 0]}]]
report_timing
puts "eco: before $before"

# A routed database that meets slew, and setup and hold by the stage's margins, is
# passed on as it is, because the route below costs about 45 minutes however few
# nets it takes.
if {[dict get $before slow setup] >= $eco_setup_margin_ps && [dict get $before fast setup] >= $eco_setup_margin_ps
    && [dict get $before slow hold] >= $eco_hold_margin_ps && [dict get $before fast hold] >= $eco_hold_margin_ps
    && [dict get $before slew] == 0} {
  write_stage 6_eco
  file copy -force $build/6_eco.before.spef $build/6_eco.spef
  set file [open $build/6_eco.rpt w]
  foreach corner {slow fast} {
    puts $file [format "%s setup worst slack %.1f ps, hold worst slack %.1f ps" $corner \
      [dict get $before $corner setup] [dict get $before $corner hold]]
  }
  puts $file "slow max slew violations 0"
  puts $file "no repair: setup and hold by their margins and slew met on the extracted routed database"
  close $file
  puts "eco: setup and hold by their margins and slew met, database passed on unchanged"
  exit
}

# cells and nets before repair
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set placement([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  set terms [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  set connections([$net getName]) [lsort [concat $terms [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

set_dont_use $layout_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# slew and hold repair
# New nets are timed without wires until they are routed, so slew is repaired
# under the limit by the stage's margin.
if {[dict get $before slew] > 0} {
  repair_design -slew_margin $slew_margin_pct
}
# Setup misses that appear only with the routed wires (run 19: three payload beat
# registers, -2.7 ps at SS) are repaired by sizing and threshold swaps alone, which
# keep every net's connections, so that only the resized cells' nets are routed
# again. The repair runs before the hold repair, which then keeps the setup margin.
# The margin holds the goal's 10 ps against the wires of the cells that the stage adds.
if {[dict get $before slow setup] < $eco_setup_margin_ps || [dict get $before fast setup] < $eco_setup_margin_ps} {
  repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap
  puts "eco: setup after sizing [format %.1f [sta::worst_slack -max -corner slow]] ps at SS"
}
# Plain buffers are barred while the delay cells are freed, because repair_timing
# takes BUFx2 whenever it may and its chains crowded the vertex memory's pins.
set buffers [get_lib_cells {*/BUF*}]
set_dont_use $buffers
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin $eco_setup_margin_ps -max_buffer_percent 2
# The repair estimates again the nets that it works on and can take a miss for met
# (run 32: u_replay.pop_q, flow/meshlet_binner/hold_leftovers.tcl). With the
# extraction read again, endpoints still below the margin get delay cells of their own.
read_extraction 6_eco.before
source flow/meshlet_binner/hold_leftovers.tcl
set leftovers [repair_hold_leftovers $eco_hold_margin_ps $eco_setup_margin_ps HB1xp67_ASAP7_75t_R]
puts "eco: hold endpoints below the margin on the extraction after the repair (slack before, after, cells): $leftovers"
unset_dont_use $buffers
set_dont_use $layout_dont_use_cells
set_dont_use $hold_delay_cells

# legalisation of new and resized cells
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
set added_count [tcl::mathop::+ 0 {*}[dict values $added]]
puts "eco: $added_count cells added ($added), $resized resized"

# wires off changed nets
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
puts "eco: [dict size $changed] nets to route: [dict keys $changed]"
global_route -end_incremental -congestion_report_file $build/6_eco.congestion.rpt
write_db $build/6_eco.placed.odb

# detailed route
# The router takes every regular net in each pass of a block as large as this one,
# which cost an hour a pass on six threads even when only a few nets lacked wires.
# Every net that keeps its wires is therefore held as a special net, with its shapes
# as special wires, so that the router sees them as fixed metal and routes only the
# nets without wires. The path iterator leaves out the router's patches, which are
# read from a DEF of the same database. The special wires are removed again before
# the database is written. The router's writer drops the wires of special nets, so
# each held net's own wire is detached while it routes and attached again after.
# The router can stop with DRT-1231 on a pin of a net that was not changed, when
# the wiring of the nets beside it leaves the pin no access point. Those nets lose
# their wires too and the route starts again.
set access_script {
  read_db $build/6_eco.placed.odb
  set block [ord::get_db_block]
  foreach name $reroute {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  pin_access
  write_db $build/6_eco.access.odb
}

# The router crashes on writing its access points (signal 11 in
# dbITerm::setAccessPoint) when it finds them with the held nets special, and it
# keeps the nets of a session's pin_access as they were then. The access points
# are therefore found in a session of their own and read by the router.
set route_script {
  read_db $build/6_eco.access.odb
  set block [ord::get_db_block]

  # patches of the held nets
  write_def $build/6_eco.held.def
  set file [open $build/6_eco.held.def]
  set in_nets 0
  set net ""
  set patches {}
  while {[gets $file line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net $name
    } elseif {[regexp {(?:NEW|ROUTED) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y x1 y1 x2 y2]} {
      dict lappend patches $net [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  close $file
  file delete $build/6_eco.held.def

  # held nets as special wires
  set tech [ord::get_db_tech]
  set held {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    set path [odb::dbWirePath]
    set element [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $element]} {
        set shape [$element cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
    }
    set name [$net getName]
    if {[dict exists $patches $name]} {
      foreach patch [dict get $patches $name] {
        lassign $patch layer x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      }
    }
    $net clearGuides
    $net setSpecial
    $wire detach
    lappend held $net $wire
  }
  puts "eco: [expr {[llength $held] / 2}] nets held, [llength [join [dict values $patches]]] patches"

  detailed_route -no_pin_access -output_drc $build/6_eco.drc.rpt -droute_end_iter $route_iterations -verbose 1

  foreach {net wire} $held {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    if {[$net getWire] eq "NULL"} {
      error "eco: [$net getName] lost its wires"
    }
  }
  write_db $build/6_eco.odb
}
# The router does not judge corner spacing between the nets that it routes and the
# held special wires (run 20: three M3 corner-spacing markers, each between a routed
# net and a held neighbour, after a route that reported 0 violations). The router's
# own design-rule check therefore reads the written database, with every net
# regular, in a box around each routed net. A marker that names a routed net brings
# every net that it names into the next route as a regular net, and the route starts
# again from the placed database, so that the router sees both sides of the marker.
set check_script {
  read_db $build/6_eco.odb
  set block [ord::get_db_block]
  set boxes {}
  foreach name $routed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "eco: routed net $name has no wires"
    }
    set xs {}
    set ys {}
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    set path [odb::dbWirePath]
    set element [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $element]} {
        set box [[$element cget -shape] getBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
    if {![llength $xs]} {
      error "eco: routed net $name has no shapes"
    }
    # one micron around the net covers every spacing rule of the signal layers
    lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - 1000}] [expr {[tcl::mathfunc::min {*}$ys] - 1000}] \
      [expr {[tcl::mathfunc::max {*}$xs] + 1000}] [expr {[tcl::mathfunc::max {*}$ys] + 1000}]]
  }
  set file [open $build/6_eco.markers$attempt.rpt w]
  set index 0
  foreach box $boxes {
    incr index
    drt::check_drc -box $box -output_file $build/6_eco.check.rpt -marker_name eco$index
    set report [open $build/6_eco.check.rpt]
    puts -nonewline $file [read $report]
    close $report
  }
  close $file
  file delete $build/6_eco.check.rpt
  puts "eco: checked [llength $boxes] boxes"
}

set reroute {}
set marker_nets {}
set markers_left -1
for {set attempt 1} {$attempt <= $eco_route_attempts} {incr attempt} {
  if {[run_session 6_eco.access$attempt "[list set reroute $reroute]\n$access_script"]} {
    error "eco: pin access failed, see $build/6_eco.access$attempt.log"
  }
  set status [run_session 6_eco.route$attempt $route_script]
  set file [open $build/6_eco.route$attempt.log]
  set log [read $file]
  close $file
  puts [join [regexp -all -inline -line {^.*DRT-(?:0195|0199|1231).*$} $log] \n]
  if {!$status} {
    # design-rule check of the written database around the routed nets
    set routed_nets [lsort -unique [concat [dict keys $changed] $reroute]]
    set script "[list set routed_nets $routed_nets]\n[list set attempt $attempt]\n$check_script"
    if {[run_session 6_eco.check$attempt $script]} {
      error "eco: design-rule check failed, see $build/6_eco.check$attempt.log"
    }
    set file [open $build/6_eco.markers$attempt.rpt]
    set report [read $file]
    close $file
    set markers {}
    set neighbours {}
    set single_net_markers 0
    foreach {all type sources} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs:([^\n]*)} $report] {
      set names {}
      # names keep the database's escapes, so that findNet and the routed list match
      foreach source [regexp -all -inline {net:\S+} $sources] {
        lappend names [string range $source 4 end]
      }
      set touches 0
      foreach name $names {
        if {$name in $routed_nets} {
          set touches 1
        }
      }
      # A marker on one net alone is the router's own to judge, and its count is
      # given for the record; the markers between two nets are the ones that the
      # held wires hide from the router.
      if {!$touches} {
        continue
      }
      if {[llength [lsort -unique $names]] < 2} {
        incr single_net_markers
        continue
      }
      lappend markers "$type: [join $names { and }]"
      foreach name $names {
        if {$name ni $routed_nets && $name ni $neighbours} {
          lappend neighbours $name
        }
      }
    }
    set markers [lsort -unique $markers]
    set markers_left [llength $markers]
    puts "eco: route $attempt left [llength $markers] markers between a routed net and another net: [join $markers {; }]"
    puts "eco: route $attempt left $single_net_markers markers on a routed net alone (not acted on)"
    if {![llength $markers]} {
      break
    }
    if {![llength $neighbours]} {
      puts "eco: every net of the markers was routed already; the markers stay"
      break
    }
    puts "eco: route $attempt is repeated with [llength $neighbours] neighbours routed too: $neighbours"
    lappend marker_nets {*}$neighbours
    lappend reroute {*}$neighbours
    continue
  }
  set blocked {}
  foreach {line pin} [regexp -all -inline {DRT-1231\][^P\n]*Pin (\S+)} $log] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ni $reroute} {
      lappend blocked [[$iterm getNet] getName]
    }
  }
  if {![llength $blocked]} {
    error "eco: detailed route failed, see $build/6_eco.route$attempt.log"
  }
  puts "eco: route $attempt stopped on pins without access, rerouting [llength $blocked] more nets: $blocked"
  lappend reroute {*}$blocked
}
if {$markers_left < 0} {
  error "eco: detailed route did not end in $eco_route_attempts attempts"
}
if {$attempt > $eco_route_attempts} {
  set attempt $eco_route_attempts
}
set file [open $build/6_eco.drc.rpt]
set route_violations [regexp -all -line {^violation type} [read $file]]
close $file
puts "eco: $route_violations routing violations left"

# extracted timing after
if {[extract_session 6_eco 6_eco]} {
  error "eco: extraction of the repaired database failed"
}
run_session 6_eco.after [subst -nocommands {
  read_stage 6_eco
  read_spef -corner slow $build/6_eco.spef
  read_spef -corner fast $build/6_eco.spef
  set ::clock_tree_built 1
  read_constraints
  set figures {}
  foreach corner {slow fast} {
    dict set figures \$corner setup [sta::worst_slack -max -corner \$corner]
    dict set figures \$corner hold [sta::worst_slack -min -corner \$corner]
    tee -quiet -variable log [list report_checks -path_delay min -scenes \$corner -group_path_count 1000 -slack_max 0 -format end]
    dict set figures \$corner hold_endpoints [regexp -all {VIOLATED} \$log]
    report_checks -path_delay min -scenes \$corner -group_path_count 12 -format end
    report_checks -path_delay max -scenes \$corner -group_path_count 5 -format end
  }
  tee -quiet -variable log {report_check_types -max_slew -violators -scenes slow}
  dict set figures slew [regexp -all {VIOLATED} \$log]
  tee -quiet -variable log [list report_checks -path_delay max -scenes slow -group_path_count 1000 -slack_max 0 -format end]
  dict set figures slow setup_endpoints [regexp -all {VIOLATED} \$log]
  source flow/scan.tcl
  source flow/meshlet_binner/clock_balance.tcl
  set values [lsort -real [dict values [flop_arrivals]]]
  dict set figures clock_spread [expr {[lindex \$values end] - [lindex \$values 0]}]
  set file [open $build/6_eco.after w]
  puts \$file \$figures
  close \$file
}]
set file [open $build/6_eco.after]
set after [read $file]
close $file

set file [open $build/6_eco.rpt w]
puts $file [format "%-32s %10s %10s" "" before after]
foreach corner {slow fast} {
  foreach check {setup hold} {
    puts $file [format "%-32s %10.1f %10.1f" "$corner $check worst slack ps" \
      [dict get $before $corner $check] [dict get $after $corner $check]]
  }
  puts $file [format "%-32s %10d %10d" "$corner hold failing endpoints" \
    [dict get $before $corner hold_endpoints] [dict get $after $corner hold_endpoints]]
}
puts $file [format "%-32s %10d %10d" "slow setup failing endpoints" \
  [dict get $before slow setup_endpoints] [dict get $after slow setup_endpoints]]
puts $file [format "%-32s %10d %10d" "slow max slew violations" [dict get $before slew] [dict get $after slew]]
puts $file [format "%-32s %10.1f %10.1f" "register clock spread ps (SS late)" [expr {[lindex $clock_values end] - [lindex $clock_values 0]}] [dict get $after clock_spread]]
puts $file "hold endpoints below the margin after the repair [dict size $leftovers], delay cells before them [tcl::mathop::+ 0 {*}[lmap v [dict values $leftovers] {lindex $v 2}]]"
puts $file "cells added $added_count ($added), resized $resized"
puts $file "nets routed again [expr {[dict size $changed] + [llength $reroute]}], route attempts $attempt"
puts $file "routing violations $route_violations"
puts $file "design-rule markers between a routed net and another net after the last route $markers_left, on a routed net alone $single_net_markers"
puts $file "neighbours routed again for markers [llength $marker_nets]"
close $file
puts [exec cat $build/6_eco.rpt]
