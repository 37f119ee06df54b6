source flow/meshlet_binner/setup.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD_DIR)/4_place.odb"}]
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set scale [$block getDbUnitsPerMicron]
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um {value} {
  global scale
  return [expr {$value / double($scale)}]
}

# boxes as {x0 y0 x1 y1} in database units
proc bounds {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc box {inst} {
  return [bounds [$inst getBBox]]
}

proc area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax1 > $bx0 && $bx1 > $ax0 && $ay1 > $by0 && $by1 > $ay0}]
}

set core [bounds [$block getCoreArea]]
set die [bounds [$block getDieArea]]
lassign $core core_x0 core_y0 core_x1 core_y1

# utilization
set sizing [odb::dbDoubleProperty_find $block sizing_area_um2]
if {$sizing eq "NULL"} {
  result 0 "floorplan sizing area is recorded"
} else {
  # The outline was fixed at the freeze, sized at 53.1%. Synthesis has since kept the
  # flops that the RTL replicates, which sizes the same netlist at 53.6%, so the check
  # allows up to one point above the target before the netlist no longer fits.
  set sizing_min [expr {$core_utilization - 0.005}]
  set sizing_max [expr {$core_utilization + 0.01}]
  set planned [expr {[$sizing getValue] / [area $core]}]
  result [expr {$planned >= $sizing_min && $planned <= $sizing_max}] \
    [format "core sized at %.1f%% with scan flops, taps and macros (target %.1f%%, from %.1f%% to %.1f%%)" \
      [expr {100 * $planned}] [expr {100 * $core_utilization}] [expr {100 * $sizing_min}] [expr {100 * $sizing_max}]]
}
set core_width [um [expr {$core_x1 - $core_x0}]]
set core_height [um [expr {$core_y1 - $core_y0}]]
result [expr {abs($core_width - $frozen_core_width) < 0.0005 && abs($core_height - $frozen_core_height) < 0.0005}] \
  [format "core %.3f x %.3f um is the frozen outline %.3f x %.3f um" $core_width $core_height $frozen_core_width $frozen_core_height]
set used 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER} || [string match DECAP* [[$inst getMaster] getName]]} continue
  set used [expr {$used + [area [box $inst]]}]
}
set placed [expr {$used / [area $core]}]
result [expr {$placed >= $core_utilization - 0.005 && $placed <= $utilization_placed_max}] \
  [format "placed utilization %.1f%% (from %.1f%% to %.1f%%)" [expr {100 * $placed}] [expr {100 * $core_utilization}] [expr {100 * $utilization_placed_max}]]

# macros: upright, where the floorplan put them, inside the core, pins away from the core edge, with keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 10}] "[llength $macros] macros"
set halo [expr {round($macro_halo * $scale)}]
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set orientation [$inst getOrient]
  set box [box $inst]
  lassign $box x0 y0 x1 y1
  result [expr {$orientation in {R0 MY}}] "$name is upright ($orientation)"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
  set planned [odb::dbStringProperty_find $inst planned_place]
  if {$planned eq "NULL"} {
    result 0 "$name has a planned place"
  } else {
    lassign [$planned getValue] x y planned_orientation
    lassign [$inst getLocation] actual_x actual_y
    result [expr {$x == $actual_x && $y == $actual_y && $planned_orientation eq $orientation}] \
      [format "%s at (%.3f, %.3f) %s as planned" $name [um $actual_x] [um $actual_y] $orientation]
  }
  result [expr {$x0 >= $core_x0 && $x1 <= $core_x1 && $y0 >= $core_y0 && $y1 <= $core_y1}] "$name lies inside the core"
  set pin_x [expr {$orientation eq "MY" ? $x1 : $x0}]
  result [expr {$pin_x - $core_x0 > 2 * $halo && $core_x1 - $pin_x > 2 * $halo}] "$name pin edge faces logic"
  foreach other $macros {
    if {$other ne $inst && [overlap $box [box $other]]} {
      result 0 "$name overlaps [$other getName]"
    }
  }

  # keep-out: no row within the halo
  set keep_out [list [expr {$x0 - $halo + 1}] [expr {$y0 - $halo + 1}] [expr {$x1 + $halo - 1}] [expr {$y1 + $halo - 1}]]
  set intruders 0
  foreach row [$block getRows] {
    if {[overlap [bounds [$row getBBox]] $keep_out]} {
      incr intruders
    }
  }
  result [expr {$intruders == 0}] "$name keep-out of $macro_halo um is free of rows ($intruders)"
}
set intruders 0
set keep_outs {}
foreach macro $macros {
  lassign [box $macro] x0 y0 x1 y1
  lappend keep_outs [list [expr {$x0 - $halo + 1}] [expr {$y0 - $halo + 1}] [expr {$x1 + $halo - 1}] [expr {$y1 + $halo - 1}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [box $inst]
  foreach keep_out $keep_outs {
    if {[overlap $box $keep_out]} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] "no cell inside a macro keep-out ($intruders)"

# pins: side of the die, and where along it
set width [um [lindex $die 2]]
set height [um [lindex $die 3]]
set rules {
  record_*      west  0.5 1.0
  survivor_*    west  0.4 1.0
  clk           west  0.3 0.7
  rst_n         west  0.3 0.7
  error_flags*  west  0.2 0.8
  scan_*        west  0.0 0.25
  payload_*     north 0.3 0.7
  replay_*      east  0.75 1.0
}
set misplaced {}
set layer_misses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {pattern expected low high} $rules {
    if {[string match $pattern $name]} {
      set side $expected
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend layer_misses $name
      }
      set x0 [um [$shape xMin]]
      set x1 [um [$shape xMax]]
      set y0 [um [$shape yMin]]
      set y1 [um [$shape yMax]]
      switch $side {
        west { set ok [expr {$x0 <= 0.001 && $y0 >= $low * $height && $y1 <= $high * $height}] }
        east { set ok [expr {$x1 >= $width - 0.001 && $y0 >= $low * $height && $y1 <= $high * $height}] }
        north { set ok [expr {$y1 >= $height - 0.001 && $x0 >= $low * $width && $x1 <= $high * $width}] }
        default { set ok 0 }
      }
      if {!$ok} {
        lappend misplaced [format "%s (%.2f, %.2f)" $name $x0 $y0]
      }
    }
  }
}
result [expr {![llength $misplaced]}] "every pin on its edge [lrange $misplaced 0 5]"
result [expr {![llength $layer_misses]}] "every pin on M7 or below [lrange $layer_misses 0 5]"

# signal wires
set high_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
      lappend high_wires [$net getName]
      break
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > 7} {
      lappend high_wires [$net getName]
      break
    }
  }
}
result [expr {![llength $high_wires]}] "no signal wire or route guide above M7 [lrange $high_wires 0 5]"
set top_layer [lindex [split $signal_layers -] end]
set top_clock_layer [lindex [split $clock_layers -] end]
result [expr {[[$tech findLayer $top_layer] getRoutingLevel] <= 7 && [[$tech findLayer $top_clock_layer] getRoutingLevel] <= 7}] \
  "flow routes signals to $top_layer and clocks to $top_clock_layer"

# payload input flops near their pins
set far {}
set region [$block findRegion payload_inputs]
if {$region eq "NULL"} {
  result 0 "payload input fence exists"
} else {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[string match payload_* [$bterm getName]]} {
      lassign [bounds [[lindex [$bterm getBPins] 0] getBBox]] px0 py0 px1 py1
      lappend pins [list [expr {($px0 + $px1) / 2}] [expr {($py0 + $py1) / 2}]]
    }
  }
  set worst 0.0
  set fenced {}
  foreach group [$region getGroups] {
    lappend fenced {*}[$group getInsts]
  }
  foreach inst $fenced {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [box $inst] x0 y0 x1 y1
    set nearest inf
    foreach pin $pins {
      lassign $pin px py
      set nearest [expr {min($nearest, [um [expr {abs(($x0 + $x1) / 2 - $px) + abs(($y0 + $y1) / 2 - $py)}]])}]
    }
    set worst [expr {max($worst, $nearest)}]
  }
  set flops 0
  foreach inst $fenced {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  result [expr {$flops > 0 && $worst <= $payload_flop_distance}] \
    [format "%d payload flops fenced, farthest %.1f um from the nearest payload pin (limit %.0f)" $flops $worst $payload_flop_distance]
}

# scan chains, traced through the buffers and delay cells that repair puts on them
proc next_in_chain {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB[0-9]xp67)} [[$inst getMaster] getName]]} {
      set found [next_in_chain [[$inst findITerm Y] getNet]]
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}

set chains 0
set stitched 0
set longest 0
set broken {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  incr chains
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= 100000} {
    lassign [next_in_chain $net] kind item
    if {$kind eq "flop"} {
      incr length
      set net [[$item findITerm QN] getNet]
    } else {
      set end $item
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend broken $chain
  }
  incr stitched $length
  set longest [expr {max($longest, $length)}]
}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *DFF* $master] || [string match SDF* $master]} {
    incr flops
  }
}
result [expr {$chains > 0 && $stitched == $flops}] "$stitched of $flops flops on $chains chains"
result [expr {$longest <= $scan_chain_max}] "longest chain $longest flops (limit $scan_chain_max)"
result [expr {![llength $broken]}] "every chain ends at its scan_out [lrange $broken 0 5]"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
