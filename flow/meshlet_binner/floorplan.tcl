set block [ord::get_db_block]

# sizing area: flops as their scan twins, macros as drawn
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[dict exists $scan_twins [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_flop_area}]
    incr flops
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Taps stand in every row at both ends and every tap distance in alternate rows.
# Two passes, because their count follows the core's size.
set row_height 0.27
set site_width 0.054
set tap_area [expr {0.108 * $row_height}]
set tap_total 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_total) / $core_utilization}]
  set core_height [expr {sqrt($core_area / $core_aspect)}]
  set core_width [expr {$core_height * $core_aspect}]
  set rows [expr {int(ceil($core_height / $row_height))}]
  set tap_total [expr {$rows * (2 + $core_width / (2 * $tap_distance)) * $tap_area}]
}

# The outline was fixed at RTL freeze, from this sizing on the frozen netlist. The
# check fails once a netlist no longer fits it at the planned utilization.
set core_width $frozen_core_width
set core_height $frozen_core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# The check holds the core to this area.
odb::dbDoubleProperty_create $block sizing_area_um2 [expr {$cell_area + $macro_area + $tap_total}]
puts [format "floorplan: %d flops, cells %.0f um2 with scan flops, macros %.0f um2, taps %.0f um2" \
  $flops $cell_area $macro_area $tap_total]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# macros
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string match $pattern $name]} {
      lappend found [list $name $inst]
    }
  }
  if {![llength $found]} {
    error "no macro matches $pattern"
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# The check compares each macro with the place recorded here.
proc put_macro {inst x y orientation} {
  global core_margin
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$core_margin + $x}] [expr {$core_margin + $y}]] -orientation $orientation
  $inst setPlacementStatus FIRM
  set location [$inst getLocation]
  odb::dbStringProperty_create $inst planned_place "[lindex $location 0] [lindex $location 1] $orientation"
}

set bank_width 8.36
set bank_height 42.0
set bank_channel 7.0
set bank_row_gap 2.0

# Triangle banks stand in a 2 x 4 array against the east edge. Each pair faces
# across a channel (MY pins east, R0 pins west), and pinless sides abut.
set bank_array_width [expr {4 * $bank_width + 2 * $bank_channel}]
set bank_x0 [expr {$core_width - $bank_array_width}]
set column_x [list \
  $bank_x0 \
  [expr {$bank_x0 + $bank_width + $bank_channel}] \
  [expr {$bank_x0 + 2 * $bank_width + $bank_channel}] \
  [expr {$bank_x0 + 3 * $bank_width + 2 * $bank_channel}]]
set column_orientation {MY R0 MY R0}
foreach inst [find_macro {g_bank\[*\].u_bank_ram.u_macro}] {
  regexp {\[(\d+)\\?\]} [$inst getName] -> bank
  set column [expr {$bank % 4}]
  set row [expr {$bank / 4}]
  put_macro $inst [lindex $column_x $column] [expr {$row * ($bank_height + $bank_row_gap)}] [lindex $column_orientation $column]
}

# Vertex memory faces east across the channel that holds the staging half of the register file.
set vertex_width 33.25
set vertex_channel 19.0
set vertex_x0 [expr {$bank_x0 - $vertex_channel - $vertex_width}]
put_macro [find_macro u_vertex_ram.u_macro] $vertex_x0 0 MY

# Bitmask memory faces west, towards the binner.
set bitmask_x0 [expr {$vertex_x0 - 30.0}]
put_macro [find_macro u_bitmask_ram.u_macro] $bitmask_x0 0 R0

# keep-outs around macros, then taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
set pin_pitch 0.192
set pin_depth 0.3

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Places pins in order along an edge, from a start point, one pin pitch apart on every fourth track.
proc place_edge {edge start step names} {
  global die_width die_height pin_pitch pin_depth
  set layer [expr {$edge in {west east} ? "M4" : "M5"}]
  set size [expr {$edge in {west east} ? [list $pin_depth 0.024] : [list 0.024 $pin_depth]}]
  set track 0.048
  set offset 0.012
  set position [expr {$offset + round(($start - $offset) / $track) * $track}]
  foreach name $names {
    switch $edge {
      west { set location [list [expr {$pin_depth / 2}] $position] }
      east { set location [list [expr {$die_width - $pin_depth / 2}] $position] }
      north { set location [list $position [expr {$die_height - $pin_depth / 2}]] }
      south { set location [list $position [expr {$pin_depth / 2}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step * $pin_pitch}]
  }
  return $position
}

# west, north to south: record, survivor, clock and reset at the centre, flags, scan at the south end
set next [place_edge west [expr {$die_height - 4.0}] -1 \
  [concat record_valid [port_names {record_data*}] record_ready]]
place_edge west [expr {$next - 3.0}] -1 \
  [concat survivor_valid [port_names {survivor_data*}] survivor_ready]
place_edge west [expr {$die_height / 2}] -4 {clk rst_n}
place_edge west [expr {$die_height / 2 - 6.0}] -1 [port_names {error_flags*}]
place_edge west 2.0 1 [concat scan_en [port_names {scan_in*}] [port_names {scan_out*}]]

# north centre: payload
set payload_names [concat payload_valid [port_names {payload_data*}] payload_ready]
set payload_span [expr {([llength $payload_names] - 1) * $pin_pitch}]
set payload_x0 [expr {($die_width - $payload_span) / 2}]
place_edge north $payload_x0 1 $payload_names

# east, north end: replay
place_edge east [expr {$die_height - 2.0}] -1 \
  [concat replay_valid [port_names {replay_data*}] replay_ready]

# Payload input flops and the ready flop are fenced in a strip under their pins,
# because the payload budget leaves about 320 ps inside the block.
proc cone_flops {net forward depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set io [$iterm getIoType]
    if {($forward && $io ne "INPUT") || (!$forward && $io ne "OUTPUT")} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend found $inst
      continue
    }
    if {$depth == 0 || [[$inst getMaster] isBlock]} continue
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if {$next eq "NULL" || [$next getSigType] ne "SIGNAL" || [$other getIoType] eq $io} continue
      set beyond [cone_flops $next $forward [expr {$depth - 1}]]
      if {[llength $beyond]} {
        lappend found $inst {*}$beyond
      }
    }
  }
  return $found
}

set payload_cells {}
foreach name $payload_names {
  set bterm [$block findBTerm $name]
  lappend payload_cells {*}[cone_flops [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}] 2]
}
set payload_cells [lsort -unique $payload_cells]
set payload_area 0.0
foreach inst $payload_cells {
  set master [$inst getMaster]
  set payload_area [expr {$payload_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set fence_width [expr {$payload_span + 8.0}]
set fence_rows [expr {max(4, int(ceil($payload_area / (0.4 * $fence_width * $row_height))))}]
set fence_x0 [expr {($die_width - $fence_width) / 2}]
set fence_y1 [expr {$core_margin + $core_height}]
set fence_y0 [expr {$fence_y1 - $fence_rows * $row_height}]
set region [odb::dbRegion_create $block payload_inputs]
odb::dbBox_create $region [dbu $fence_x0] [dbu $fence_y0] [dbu [expr {$fence_x0 + $fence_width}]] [dbu $fence_y1]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region payload_inputs]
foreach inst $payload_cells {
  $group addInst $inst
}
puts [format "floorplan: %d payload cells fenced in %.1f x %.2f um" [llength $payload_cells] $fence_width [expr {$fence_y1 - $fence_y0}]]
