source flow/common.tcl

# Release 1.1 functional change on the release 1.0 final database. The next-state
# logic of the four error flags is taken from the netlist of the patched RTL and
# copied in. Its routed database takes the name of the routed stage, so that the
# release 1.0 ECO, final, GDS and views scripts run on it unchanged.
set start $::env(ECO_START)
set eco_registers {
  error_packet$_SDFF_PN0_
  error_radius$_SDFF_PN0_
  error_header$_SDFF_PN0_
  error_index$_SDFF_PN0_
}
# Twelve threads: the first route wrote the same database byte for byte as on six,
# in 24 min instead of 33 (run 28); release 1.0's sign-off is the only other job
# while the cone stage runs in make signoff.
set eco_threads 12
set eco_route_attempts 6
set_thread_count $eco_threads

proc run_session {name script} {
  global build eco_threads
  set file [open $build/$name.tcl w]
  puts $file "source flow/common.tcl\nset_thread_count $eco_threads\n$script"
  close $file
  set status [catch {exec openroad -no_init -no_splash -threads $eco_threads -exit $build/$name.tcl >& $build/$name.log}]
  puts "eco1: session $name ended with status $status, log in $build/$name.log"
  return $status
}

# Nets of release 1.0 have no route guides left in its final database, so a net that
# loses its wires gets guides from them: each shape's gcells and their neighbours, on
# the shape's layer or on both layers of a via.
set guide_proc {
  proc wire_guides {net {destroy 1}} {
    set block [$net getBlock]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set die [$block getDieArea]
    set boxes {}
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    set path [odb::dbWirePath]
    set element [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $element]} {
        set shape [$element cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers [list [$shape getTechLayer]]
        }
        set box [$shape getBox]
        set x1 [expr {max([$die xMin], ([$box xMin] / $step - 1) * $step)}]
        set y1 [expr {max([$die yMin], ([$box yMin] / $step - 1) * $step)}]
        set x2 [expr {min([$die xMax], ([$box xMax] / $step + 2) * $step)}]
        set y2 [expr {min([$die yMax], ([$box yMax] / $step + 2) * $step)}]
        foreach layer $layers {
          dict set boxes [list $layer $x1 $y1 $x2 $y2] 1
        }
      }
    }
    foreach key [dict keys $boxes] {
      lassign $key layer x1 y1 x2 y2
      set rect [odb::Rect]
      $rect init $x1 $y1 $x2 $y2
      odb::dbGuide_create $net $layer $layer $rect 0
    }
    if {$destroy} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
eval $guide_proc

# cones of the patched netlist
set lefs [concat $cell_lefs $macro_lefs]
puts [exec python3 scripts/eco_cone.py $build/1_synth.v $build/eco1.cone.tcl {*}$eco_registers -- {*}$lefs]
source $build/eco1.cone.tcl

read_db $start
read_corners
set block [ord::get_db_block]
set db [ord::get_db]
set start_cells [llength [$block getInsts]]

# fill and decap out
# The released database is filled, so the new cells would find no free site.
# filler_placement puts them back after the route.
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "eco1: $fill_removed fill and decap cells removed"

# connections before the change
foreach net [$block getNets] {
  set terms [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  set connections([$net getName]) [lsort [concat $terms [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# nets that enter the cones
foreach entry $cone_inputs {
  lassign $entry name kind driver pin
  set inst [$block findInst $driver]
  if {$inst eq "NULL"} {
    error "eco1: $kind $driver of cone input $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco1_[string map {\\ {} [ _ ] _ . _ $ _} $driver]_$pin]
    $iterm connect $net
  }
  set net_map($name) $net
}

# cone cells
set added {}
set index 0
foreach entry $cone_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no master $master_name for cone cell $name"
  }
  set inst [odb::dbInst_create $block $master eco1_cell_$index]
  incr index
  lappend added $inst
  foreach {pin name} $pins {
    if {![info exists net_map($name)]} {
      set net_map($name) [odb::dbNet_create $block eco1_net_[llength [array names net_map]]]
    }
    [$inst findITerm $pin] connect $net_map($name)
  }
}

# flag registers onto the new cones, and the old cones out
set dead {}
foreach entry $cone_roots {
  lassign $entry register name
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    error "eco1: register $register is not in the database"
  }
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net_map($name)
  lappend dead $old
}
set removed {}
while {[llength $dead]} {
  set net [lindex $dead 0]
  set dead [lrange $dead 1 end]
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    continue
  }
  foreach inst $drivers {
    if {[is_flop $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set still_used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set still_used 1
      }
    }
    if {$still_used} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    lappend dead {*}$inputs
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "eco1: [llength $added] cone cells added, [llength $removed] cells of the old cones removed"
set file [open $build/eco1.removed w]
foreach entry [lsort $removed] {
  puts $file [join $entry]
}
close $file
global_connect

# new cells at the mean of the pins that they reach, then legalized alone
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach inst $added {
  set placed($inst) 0
}
set is_added [dict create]
foreach inst $added {
  dict set is_added $inst 1
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[info exists placed($neighbour)] && !$placed($neighbour)} {
          continue
        }
        lassign [pin_centre $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      set placed($inst) 1
    }
  }
}
foreach inst $added {
  if {!$placed($inst)} {
    error "eco1: cone cell [$inst getName] reaches no placed cell"
  }
  $inst setPlacementStatus PLACED
}
# A free site on each side of every new cell leaves the router room to reach its pins
# between the held wires of its neighbours (run 24: 162 violations, mostly M2 shorts
# and end-of-line keep-outs at new cells, after four passes without it).
set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_added $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed lose their wires
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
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

# The new cells stand on sites that held fill when release 1.0 was routed, so the wires
# of other nets cross them on M1 and M2 and leave their pins no access (run 24: 42
# shorts on M2 at new cells after twelve router passes). Nets with a shape on M1, V1
# or M2 over a new cell lose their wires too and are routed with the cones.
set cell_rows {}
foreach inst $added {
  set box [$inst getBBox]
  dict lappend cell_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set row_height [[[lindex $added 0] getMaster] getHeight]
set row_origin [expr {[[[lindex $added 0] getBBox] yMin] % $row_height}]
set crossing {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $changed [$net getName]] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set element [odb::dbWirePathShape]
  set hit 0
  while {!$hit && [$iterator getNextPath $path]} {
    while {!$hit && [$iterator getNextShape $element]} {
      set shape [$element cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {M1 M2}} {
        continue
      }
      set box [$shape getBox]
      set row [expr {$row_origin + ([$box yMin] - $row_origin) / $row_height * $row_height}]
      foreach base [list [expr {$row - $row_height}] $row [expr {$row + $row_height}]] {
        if {![dict exists $cell_rows $base]} {
          continue
        }
        foreach cell [dict get $cell_rows $base] {
          lassign $cell x1 x2 y2
          if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $base && [$box yMin] < $y2} {
            set hit 1
          }
        }
      }
    }
  }
  if {$hit} {
    dict set crossing [$net getName] $net
  }
}
puts "eco1: [dict size $crossing] nets cross a new cell on M1 or M2"

dict for {name net} $crossing {
  wire_guides $net
  dict set changed $name $net
}
puts "eco1: [dict size $changed] nets to route"
global_route -end_incremental -congestion_report_file $build/eco1.congestion.rpt
set unguided {}
dict for {name net} $changed {
  if {![llength [$net getGuides]]} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  error "eco1: no route guides for [llength $unguided] nets: [lrange $unguided 0 9]"
}
write_db $build/eco1.placed.odb

# detailed route
# The router takes every regular net in each pass of a block as large as this one,
# which costs an hour a pass on six threads even when only a few nets lack wires.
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
  read_db $build/$source.odb
  set block [ord::get_db_block]
  foreach name $reroute {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      wire_guides $net
    }
  }
  pin_access
  write_db $build/eco1.access.odb
}

# The router crashes on writing its access points (signal 11 in
# dbITerm::setAccessPoint) when it finds them with the held nets special, and it
# keeps the nets of a session's pin_access as they were then. The access points
# are therefore found in a session of their own and read by the router.
set route_script {
  read_db $build/eco1.access.odb
  set block [ord::get_db_block]

  # patches of the held nets
  write_def $build/eco1.held.def
  set file [open $build/eco1.held.def]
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
  file delete $build/eco1.held.def

  # Only held shapes near the nets to route are given to the router: the gcells of
  # their guides and two gcells around them. A router pass visits every region of
  # the die, and one with fixed shapes everywhere took eleven minutes for 608 nets
  # (run 24). A route that strays further is caught by the check that follows.
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set near {}
  set to_route 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || ![llength [$net getGuides]]} {
      continue
    }
    incr to_route
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      for {set x [expr {[$box xMin] / $step - 2}]} {$x <= [$box xMax] / $step + 2} {incr x} {
        for {set y [expr {[$box yMin] / $step - 2}]} {$y <= [$box yMax] / $step + 2} {incr y} {
          dict set near "$x $y" 1
        }
      }
    }
  }
  proc is_near {near step x1 y1 x2 y2} {
    for {set x [expr {$x1 / $step}]} {$x <= $x2 / $step} {incr x} {
      for {set y [expr {$y1 / $step}]} {$y <= $y2 / $step} {incr y} {
        if {[dict exists $near "$x $y"]} {
          return 1
        }
      }
    }
    return 0
  }
  puts "eco1: $to_route nets to route, [dict size $near] gcells near them"

  # held nets as special wires
  set tech [ord::get_db_tech]
  set held {}
  set held_shapes 0
  set far_shapes 0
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
        set box [$shape getBox]
        if {![is_near $near $step [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          incr far_shapes
          continue
        }
        incr held_shapes
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
    }
    set name [$net getName]
    set extra {}
    if {[dict exists $patches $name]} {
      lappend extra {*}[dict get $patches $name]
    }
    # The router does not judge every corner-spacing and end-of-line keep-out
    # against fixed metal: a route's corner 18 nm beside a held net's corner
    # passed the router and failed the check (run 24). Where the check found such
    # a marker, its box joins the held net here, so that the route keeps its plain
    # spacing from it. These boxes leave with the special wires.
    if {[dict exists $augment $name]} {
      lappend extra {*}[dict get $augment $name]
    }
    foreach patch $extra {
      lassign $patch layer x1 y1 x2 y2
      if {![is_near $near $step $x1 $y1 $x2 $y2]} {
        continue
      }
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
    $net clearGuides
    $net setSpecial
    $wire detach
    lappend held $net $wire
  }
  puts "eco1: [expr {[llength $held] / 2}] nets held with $held_shapes shapes near the nets to route ($far_shapes further away left out), [llength [join [dict values $patches]]] patches, [llength [join [dict values $augment]]] marker boxes"

  detailed_route -no_pin_access -output_drc $build/eco1.drc.rpt -droute_end_iter $iterations -verbose 1

  foreach {net wire} $held {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    if {[$net getWire] eq "NULL"} {
      error "eco1: [$net getName] lost its wires"
    }
  }
  write_db $build/6_route.odb
}
# The router does not judge every corner-spacing and end-of-line rule between the
# nets that it routes and the held special wires: with the same two shapes, a corner
# marker was found with one net held and not with the other (run 25). The router's
# own design-rule check therefore reads each written database with every net regular,
# in a session of its own. With some 1,300 routed nets a box around each net took four
# seconds a box, and one box over the die took 38 GB (run 24), so the check runs on
# 30 um tiles that the nets of the last route reach. For each marker that touches a
# routed net, the net that the last route laid is routed again from that route's
# database, and the held net takes the marker's box as fixed metal (see the route
# session); a pair whose marker comes back, or a marker of routed nets alone, routes
# every net of the marker again. Run 24's loop routed both nets of every marker
# again, which took in new held neighbours at every route and did not converge.
set check_script {
  read_db $build/6_route.odb
  set block [ord::get_db_block]
  set tile 30000
  set tiles {}
  foreach name $check_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "eco1: routed net $name has no wires"
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    set path [odb::dbWirePath]
    set element [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $element]} {
        set box [[$element cget -shape] getBox]
        for {set x [expr {([$box xMin] - 1000) / $tile}]} {$x <= ([$box xMax] + 1000) / $tile} {incr x} {
          for {set y [expr {([$box yMin] - 1000) / $tile}]} {$y <= ([$box yMax] + 1000) / $tile} {incr y} {
            dict set tiles "$x $y" 1
          }
        }
      }
    }
  }
  set file [open $build/eco1.markers$attempt.rpt w]
  foreach key [lsort [dict keys $tiles]] {
    lassign $key x y
    # one micron past the tile covers every spacing rule of the signal layers
    set box [list [expr {$x * $tile - 1000}] [expr {$y * $tile - 1000}] \
      [expr {($x + 1) * $tile + 1000}] [expr {($y + 1) * $tile + 1000}]]
    drt::check_drc -box $box -output_file $build/eco1.check.rpt -marker_name eco1
    set report [open $build/eco1.check.rpt]
    puts -nonewline $file [read $report]
    close $report
  }
  close $file
  file delete $build/eco1.check.rpt
  puts "eco1: checked [dict size $tiles] tiles"
}

# Line-end patches. The router cannot see a corner-spacing error where the corner
# belongs to a held net: on twelve sampled markers of run 25's first route, the
# router's check found each of them with every net regular and none of them with
# the held net special (run 26). The marker loop's routes therefore bring new
# corner markers next to other held line ends (run 25: 279, 153, 91). Each corner
# marker between a routed net and another net is mended on the routed net alone:
# of the two nets' shapes that stand corner to corner, the pair whose gap is the
# marker's box (or else the nearest to it) is taken, and the routed shape is
# lengthened along its layer's direction until it runs 1 nm beside the other, so that the two shapes face each other over their plain
# spacing, which the layer allows, and no longer corner to corner. The patch
# overlaps the shape that it lengthens and is written as a rectangle of the
# routed net's wire, as the router writes its own patches. A patch is made only
# where the shapes stand at least the layer's plain spacing apart across the
# lengthening and the lengthened shape has the layer's minimum width. The check
# that follows judges every patch; a marker that a patch makes, or one that no
# patch mends, goes to the next route as before. Held nets keep their wires.
# corner spacing, plain spacing and minimum width of each layer in nm, from the
# kit's technology LEF (LEF58_CORNERSPACING, SPACING, WIDTH)
set patch_rules {M2 {20 18 18} M3 {20 18 18} M4 {40 24 24} M5 {40 24 24}}
set patch_script {
  read_db $build/6_route.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set routed {}
  foreach name $routed_nets {
    dict set routed $name 1
  }
  set last {}
  foreach name $last_routed {
    dict set last $name 1
  }
  # router patches of every net, which the path iterator leaves out
  write_def $build/eco1.patch.def
  set file [open $build/eco1.patch.def]
  set in_nets 0
  set net ""
  set def_patches {}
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
      dict lappend def_patches $net [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  close $file
  file delete $build/eco1.patch.def

  # a net's metal on one layer: wires, via enclosures and router patches
  proc layer_boxes {net layer def_patches} {
    set boxes {}
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    set path [odb::dbWirePath]
    set element [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $element]} {
        set shape [$element cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            error "eco1: a block via on [$net getName]"
          }
          lassign [$shape getViaXY] x y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $layer} {
              lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
        } elseif {[$shape getTechLayer] eq $layer} {
          set box [$shape getBox]
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {[dict exists $def_patches [$net getName]]} {
      foreach patch [dict get $def_patches [$net getName]] {
        if {[lindex $patch 0] eq [$layer getName]} {
          lappend boxes [lrange $patch 1 end]
        }
      }
    }
    return $boxes
  }
  proc gap {a1 a2 b1 b2} {
    return [expr {max($b1 - $a2, $a1 - $b2)}]
  }

  set report [read [set file [open $markers_file]]]
  close $file
  set made {}
  set patched_nets {}
  set skipped {}
  set corner_markers 0
  foreach {all type sources x1 y1 x2 y2 layer_name} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $report] {
    set names {}
    foreach source_name [regexp -all -inline {net:\S+} $sources] {
      lappend names [string range $source_name 4 end]
    }
    set names [lsort -unique $names]
    if {$type ne "Corner Spacing" || [llength $names] != 2} {
      continue
    }
    lassign $names a b
    # the routed net is lengthened; of two routed nets, the last route's first
    set order {}
    foreach name [list $a $b] other [list $b $a] {
      if {[dict exists $routed $name]} {
        if {[dict exists $last $name]} {
          set order [linsert $order 0 [list $name $other]]
        } else {
          lappend order [list $name $other]
        }
      }
    }
    if {![llength $order]} {
      continue
    }
    incr corner_markers
    if {![dict exists $patch_rules $layer_name]} {
      lappend skipped "$layer_name $names: no patch rule for the layer"
      continue
    }
    lassign [dict get $patch_rules $layer_name] corner_spacing spacing width
    set layer [$tech findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set MX1 [expr {round($x1 * $dbu)}]
    set MY1 [expr {round($y1 * $dbu)}]
    set MX2 [expr {round($x2 * $dbu)}]
    set MY2 [expr {round($y2 * $dbu)}]
    set X1 [expr {round($x1 * $dbu) - 100}]
    set Y1 [expr {round($y1 * $dbu) - 100}]
    set X2 [expr {round($x2 * $dbu) + 100}]
    set Y2 [expr {round($y2 * $dbu) + 100}]
    set patch {}
    set reason "no pair of shapes corner to corner"
    foreach pair $order {
      lassign $pair r h
      set rnet [$block findNet $r]
      set hnet [$block findNet $h]
      if {$rnet eq "NULL" || $hnet eq "NULL" || [$rnet getWire] eq "NULL" || [$hnet getWire] eq "NULL"} {
        error "eco1: net $r or $h of a marker has no wires"
      }
      set best {}
      set best_gap 1000000
      set best_score 1000000
      set hboxes [layer_boxes $hnet $layer $def_patches]
      foreach rbox [layer_boxes $rnet $layer $def_patches] {
        lassign $rbox rx1 ry1 rx2 ry2
        if {$rx2 < $X1 || $rx1 > $X2 || $ry2 < $Y1 || $ry1 > $Y2} {
          continue
        }
        foreach hbox $hboxes {
          lassign $hbox hx1 hy1 hx2 hy2
          set gx [gap $rx1 $rx2 $hx1 $hx2]
          set gy [gap $ry1 $ry2 $hy1 $hy2]
          if {$gx < 0 || $gy < 0 || $gx >= $corner_spacing || $gy >= $corner_spacing} {
            continue
          }
          # the pair whose gap is the marker's box, or else the nearest to it
          set score [expr {abs(min($rx2, $hx2) - $MX1) + abs(max($rx1, $hx1) - $MX2) + abs(min($ry2, $hy2) - $MY1) + abs(max($ry1, $hy1) - $MY2)}]
          if {$score < $best_score || ($score == $best_score && max($gx, $gy) < $best_gap)} {
            set best_score $score
            set best_gap [expr {max($gx, $gy)}]
            set best [list $rbox $hbox $gx $gy]
          }
        }
      }
      if {![llength $best]} {
        continue
      }
      lassign $best rbox hbox gx gy
      lassign $rbox rx1 ry1 rx2 ry2
      lassign $hbox hx1 hy1 hx2 hy2
      if {$vertical} {
        set across $gx
        set shape_width [expr {$rx2 - $rx1}]
      } else {
        set across $gy
        set shape_width [expr {$ry2 - $ry1}]
      }
      if {$across < $spacing} {
        set reason "$across nm across, under the spacing of $spacing"
        continue
      }
      if {$shape_width != $width} {
        set reason "shape $shape_width nm wide"
        continue
      }
      if {$vertical} {
        if {$hy1 >= $ry2} {
          set patch [list $r $rx1 [expr {max($ry1, $ry2 - $width)}] $rx2 [expr {$hy1 + 1}]]
        } else {
          set patch [list $r $rx1 [expr {$hy2 - 1}] $rx2 [expr {min($ry2, $ry1 + $width)}]]
        }
      } else {
        if {$hx1 >= $rx2} {
          set patch [list $r [expr {max($rx1, $rx2 - $width)}] $ry1 [expr {$hx1 + 1}] $ry2]
        } else {
          set patch [list $r [expr {$hx2 - 1}] $ry1 [expr {min($rx2, $rx1 + $width)}] $ry2]
        }
      }
      set patch [linsert $patch 1 $layer_name]
      break
    }
    if {![llength $patch]} {
      lappend skipped "$layer_name $names: $reason"
      continue
    }
    if {$patch in $made} {
      continue
    }
    lappend made $patch
    lassign $patch r layer_name px1 py1 px2 py2
    set rnet [$block findNet $r]
    # the patch's point lies on the shape that it lengthens
    set cx [expr {($px1 + $px2) / 2}]
    set cy [expr {($py1 + $py2) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$rnet getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $cx $cy
    $encoder addRect [expr {$px1 - $cx}] [expr {$py1 - $cy}] [expr {$px2 - $cx}] [expr {$py2 - $cy}]
    $encoder end
    if {$r ni $patched_nets} {
      lappend patched_nets $r
    }
  }
  set file [open $build/eco1.patches$attempt.txt w]
  puts $file "# line-end patches after route $attempt: net layer x1 y1 x2 y2 (database units)"
  foreach patch $made {
    puts $file $patch
  }
  foreach line $skipped {
    puts $file "# not patched: $line"
  }
  close $file
  puts "eco1: $corner_markers corner markers on routed nets, [llength $made] patches on [llength $patched_nets] nets, [llength $skipped] markers not patched"
  write_db $build/6_route.odb
}

set source eco1.placed
set reroute {}
set routed_nets [lsort -unique [dict keys $changed]]
set marker_nets {}
set markers_left -1
set augment {}
set augmented_pairs {}
set marked_last {}
set partners {}
set route_history {}
set patches_total 0
# markers of a check that touch a routed net, one for each type and pair of nets
proc count_routed_markers {report routed_nets} {
  set found {}
  foreach {all type sources} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n} $report] {
    set names [lsort -unique [lmap name [regexp -all -inline {net:\S+} $sources] {string range $name 4 end}]]
    foreach name $names {
      if {$name in $routed_nets} {
        dict set found "$type: [join $names { and }]" 1
        break
      }
    }
  }
  return [dict size $found]
}
set dbu [$block getDbUnitsPerMicron]
for {set attempt 1} {$attempt <= $eco_route_attempts} {incr attempt} {
  # ECO1_RESUME names a folder with the first route of an earlier run of the same
  # inputs (its 6_route.odb, eco1.drc.rpt, eco1.route1.log and eco1.markers1.rpt),
  # which then stands for this run's first route and check. It saves about forty
  # minutes when only the handling of markers changed.
  set resumed [expr {$attempt == 1 && [info exists ::env(ECO1_RESUME)] && $::env(ECO1_RESUME) ne ""}]
  if {$resumed} {
    foreach name {6_route.odb eco1.drc.rpt eco1.route1.log eco1.markers1.rpt} {
      file copy -force $::env(ECO1_RESUME)/$name $build/$name
    }
    puts "eco1: route 1 and its check taken from $::env(ECO1_RESUME)"
    set status 0
  } else {
    set script "$guide_proc\n[list set source $source]\n[list set reroute $reroute]\n$access_script"
    if {[run_session eco1.access$attempt $script]} {
      error "eco1: pin access failed, see $build/eco1.access$attempt.log"
    }
    # A repeated route takes the router's first passes only: in the loop's second
    # route (206 nets), passes 7, 9 and 11 (the stubborn-tile passes) took 12 to 13
    # minutes each and left 34 violations as they found them, most of them against
    # the marker boxes, which the check that follows does not see.
    set iterations [expr {$attempt == 1 ? $route_iterations : min($route_iterations, 7)}]
    set status [run_session eco1.route$attempt "[list set augment $augment]\n[list set iterations $iterations]\n$route_script"]
  }
  set file [open $build/eco1.route$attempt.log]
  set log [read $file]
  close $file
  puts [join [regexp -all -inline -line {^.*(?:DRT-(?:0199|1231)|eco1:).*$} $log] \n]
  if {$status} {
    set blocked {}
    foreach {line pin} [regexp -all -inline {DRT-1231\][^P\n]*Pin (\S+)} $log] {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ni $reroute} {
        lappend blocked [[$iterm getNet] getName]
      }
    }
    if {![llength $blocked]} {
      error "eco1: detailed route failed, see $build/eco1.route$attempt.log"
    }
    puts "eco1: route $attempt stopped on pins without access, rerouting [llength $blocked] more nets: $blocked"
    lappend reroute {*}$blocked
    set routed_nets [lsort -unique [concat $routed_nets $blocked]]
    continue
  }
  # nets that this route laid
  if {$source eq "eco1.placed"} {
    set last_routed [lsort -unique [concat [dict keys $changed] $reroute]]
  } else {
    set last_routed [lsort -unique $reroute]
  }

  # design-rule check of the written database, on the tiles of the nets just routed
  set script "[list set check_nets $last_routed]\n[list set attempt $attempt]\n$check_script"
  if {!$resumed && [run_session eco1.check$attempt $script]} {
    error "eco1: design-rule check failed, see $build/eco1.check$attempt.log"
  }
  set file [open $build/eco1.markers$attempt.rpt]
  set report [read $file]
  close $file
  set markers_before [count_routed_markers $report $routed_nets]

  # line-end patches on the routed nets' corner markers, then the check again on
  # the tiles of the nets just routed and of the nets patched
  set script "[list set routed_nets $routed_nets]\n[list set last_routed $last_routed]\n[list set markers_file $build/eco1.markers$attempt.rpt]\n[list set attempt $attempt]\n[list set patch_rules $patch_rules]\n$patch_script"
  if {[run_session eco1.patch$attempt $script]} {
    error "eco1: line-end patches failed, see $build/eco1.patch$attempt.log"
  }
  set file [open $build/eco1.patches$attempt.txt]
  set patches_made 0
  set patched {}
  foreach line [split [read $file] \n] {
    if {[string match "#*" $line] || ![llength $line]} {
      continue
    }
    incr patches_made
    lappend patched [lindex $line 0]
  }
  close $file
  set patched [lsort -unique $patched]
  incr patches_total $patches_made
  puts "eco1: route $attempt: $patches_made line-end patches on [llength $patched] nets"
  if {$patches_made} {
    set script "[list set check_nets [lsort -unique [concat $last_routed $patched]]]\n[list set attempt ${attempt}p]\n$check_script"
    if {[run_session eco1.check${attempt}p $script]} {
      error "eco1: design-rule check after the patches failed, see $build/eco1.check${attempt}p.log"
    }
    set file [open $build/eco1.markers${attempt}p.rpt]
    set report [read $file]
    close $file
  }
  set markers {}
  set next {}
  set new_pairs {}
  set marked_now {}
  set boxes 0
  set other_markers 0
  set single_net_markers {}
  set unparsed [expr {[regexp -all -line {^violation type} $report]}]
  foreach {all type sources x1 y1 x2 y2 layer} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $report] {
    incr unparsed -1
    # names keep the database's escapes (u_x.q\[2\]), so that findNet and the
    # routed list match them (run 24: the release 1.0 ECO stage lost a bracketed
    # neighbour by taking the escapes out)
    set names {}
    foreach source_name [regexp -all -inline {net:\S+} $sources] {
      lappend names [string range $source_name 4 end]
    }
    set names [lsort -unique $names]
    set touches 0
    foreach name $names {
      if {$name in $routed_nets} {
        set touches 1
      }
    }
    # markers between held nets alone were there before the change
    if {!$touches} {
      incr other_markers
      continue
    }
    # A marker of one routed net alone is listed and not acted on, as in the release
    # 1.0 ECO stage: sign-off's routing check reported none of the 6 such markers of
    # run 22 and none of those of run 24's first route, and a route again laid the
    # same shapes (run 26: two nets in three routes).
    if {[llength $names] == 1} {
      lappend single_net_markers "$type: [lindex $names 0]"
      continue
    }
    lappend markers "$type: [join $names { and }]"
    # The net that this route laid is routed again; the other net stays held and
    # takes the marker's box, one unit wider on each side, as fixed metal. A net
    # that no route laid last is routed again only if it was routed before. A
    # pair whose marker came back after that, or a marker of routed nets alone,
    # routes every net of the marker again.
    set fresh {}
    set others {}
    foreach name $names {
      if {$name in $last_routed} {
        lappend fresh $name
      } else {
        lappend others $name
      }
    }
    if {![llength $fresh]} {
      foreach name $others {
        if {$name in $routed_nets} {
          lappend fresh $name
        }
      }
      set held_names {}
      foreach name $others {
        if {$name ni $fresh} {
          lappend held_names $name
        }
      }
      set others $held_names
    }
    # A routed net that had a marker in the last check too routes again with every
    # held net that it has met in a marker so far, and these take no box: in run 26
    # one net met a new held neighbour at the same cell's pins in each of three
    # routes, since the pins of their cell left room for all of them only when
    # they were routed together.
    set returning 0
    foreach name $fresh {
      if {$name in $marked_last} {
        set returning 1
      }
      foreach other $others {
        dict set partners $name $other 1
      }
      lappend marked_now $name
    }
    # (one pair can give several markers in one check, such as a corner and an
    # end-of-line marker: only a pair from an earlier check counts as come back)
    set pair [join $names " "]
    if {$returning} {
      set all $names
      foreach name $fresh {
        if {[dict exists $partners $name]} {
          foreach other [dict keys [dict get $partners $name]] {
            if {$other ni $all} {
              lappend all $other
            }
          }
        }
      }
      set fresh $all
      set others {}
    } elseif {![llength $others] || $pair in $augmented_pairs} {
      set fresh $names
      set others {}
    } else {
      lappend new_pairs $pair
    }
    foreach name $others {
      set box [list $layer [expr {round($x1 * $dbu) - 1}] [expr {round($y1 * $dbu) - 1}] \
        [expr {round($x2 * $dbu) + 1}] [expr {round($y2 * $dbu) + 1}]]
      dict lappend augment $name $box
      incr boxes
    }
    foreach name $fresh {
      if {$name ni $next} {
        lappend next $name
      }
    }
  }
  if {$unparsed} {
    error "eco1: $unparsed markers of the check after route $attempt were not read"
  }
  lappend augmented_pairs {*}[lsort -unique $new_pairs]
  set marked_last [lsort -unique $marked_now]
  set markers [lsort -unique $markers]
  set markers_left [llength $markers]
  puts "eco1: route $attempt left [llength $markers] markers on routed nets: [join [lrange $markers 0 19] {; }]"
  puts "eco1: route $attempt left $other_markers markers between held nets alone (not acted on)"
  set single_net_markers [lsort -unique $single_net_markers]
  puts "eco1: route $attempt left [llength $single_net_markers] markers on a routed net alone (not acted on): [join $single_net_markers {; }]"
  lappend route_history "route $attempt: [llength $last_routed] nets routed, $markers_before markers on routed nets in the check, $patches_made line-end patches on [llength $patched] nets, [llength $markers] markers on routed nets after them"
  if {![llength $markers]} {
    break
  }
  set neighbours {}
  foreach name $next {
    if {$name ni $routed_nets} {
      lappend neighbours $name
    }
  }
  puts "eco1: route $attempt is repeated for [llength $next] nets of the markers, [llength $neighbours] of them held until now; $boxes marker boxes added to held nets"
  lappend marker_nets {*}$neighbours
  set routed_nets [lsort -unique [concat $routed_nets $next]]
  set reroute $next
  set source 6_route
}
if {$markers_left < 0} {
  error "eco1: detailed route did not end in $eco_route_attempts attempts"
}
if {$attempt > $eco_route_attempts} {
  set attempt $eco_route_attempts
}
set file [open $build/eco1.drc.rpt]
set route_violations [regexp -all -line {^violation type} [read $file]]
close $file
puts "eco1: $route_violations routing violations left"

# Every net gets guides from its wires, as in a routed stage's database, so that the
# release 1.0 ECO stage can route any net again (run 24: a net of a resized cell had
# none, was left without wires by the router, and stopped that stage's check).
set guide_script {
  read_db $build/6_route.odb
  set made 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ![llength [$net getGuides]]} {
      wire_guides $net 0
      incr made
    }
  }
  puts "eco1: guides from the wires of $made nets"
  write_db $build/6_route.odb
}
if {[run_session eco1.guides "$guide_proc\n$guide_script"]} {
  error "eco1: guides of the routed database failed, see $build/eco1.guides.log"
}


# report
set file [open $build/eco1.rpt w]
puts $file "cone cells [llength $cone_cells], cone inputs [llength $cone_inputs], registers [llength $cone_roots]"
puts $file "cells added [llength $added], cells of the old cones removed [llength $removed]"
puts $file "fill and decap cells removed $fill_removed"
puts $file "nets routed [llength $routed_nets], route attempts $attempt"
puts $file "routing violations $route_violations"
puts $file "design-rule markers on routed nets after the last route $markers_left, between held nets alone $other_markers, on a routed net alone [llength $single_net_markers]"
foreach marker $single_net_markers {
  puts $file "  on a routed net alone (not acted on): $marker"
}
puts $file "neighbours routed again for markers [llength $marker_nets]"
puts $file "marker boxes given to held nets [llength [join [dict values $augment]]]"
puts $file "line-end patches on routed nets $patches_total"
puts $file [join $route_history \n]
close $file
puts [exec cat $build/eco1.rpt]
