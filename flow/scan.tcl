# Swaps every flop for its scan twin in place. The twin keeps the flop's name,
# so that the layout and the proofs still find the register.
proc swap_scan_flops {} {
  global scan_twins
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} continue
    set twin [$db findMaster [dict get $scan_twins $name]]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set flop_name [$inst getName]
    set location [$inst getLocation]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $flop_name]
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    dict for {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains follow placement: flops are cut into horizontal bands of equal count from
# south to north, one band a chain, and each chain runs east along the lower half
# of its band and back west along the upper half, so that it starts and ends near
# the scan pins on the west edge. The flops' QN outputs feed the next SI, so each
# chain inverts at every stage.
proc stitch_scan_chains {} {
  global scan_chain_max scan_out_buffer
  set block [ord::get_db_block]
  set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
  set flops {}
  foreach inst [scan_flops] {
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -index 2 $flops]
  set count [llength $flops]
  set length [expr {int(ceil(double($count) / $chains))}]
  if {$length > $scan_chain_max} {
    error "scan: $count flops in $chains chains makes chains of $length, over $scan_chain_max"
  }
  set longest 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half [expr {[llength $band] / 2}]
    set order [concat \
      [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $band $half end]]]
    set longest [expr {max($longest, [llength $order])}]

    set previous [scan_input_net $block $chain]
    foreach entry $order {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    connect_scan_output $block $chain $previous [lindex $order end 0]
  }
  puts "scan: $count flops stitched into $chains chains of at most $longest"
}

# The chain starts after the port buffer. The ports had no loads when the flow
# buffered the ports, so the first stitching adds the buffer.
proc scan_input_net {block chain} {
  global scan_out_buffer
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_in_buffer_$chain"]
  set chain_net [odb::dbNet_create $block "scan_in_$chain"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $chain_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $chain_net
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $chain_net
}

# The RTL ties scan_out low. The port buffer, or a new one, now takes the chain's last flop.
proc connect_scan_output {block chain net last} {
  global scan_out_buffer
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver "NULL"
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "OUTPUT" && [string match BUF* [[$inst getMaster] getName]]} {
        set driver $inst
      }
    }
  }
  if {$driver eq "NULL"} {
    if {$port_net ne "NULL"} {
      $port disconnect
    }
    set tie_net $port_net
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $port_net
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
    [$driver findITerm Y] connect $port_net
    lassign [centre $last] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
  } else {
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
  }
  [$driver findITerm A] connect $net

  # a tie left without loads goes
  if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
    set loads [lsearch -all -inline -not [lmap iterm [$tie_net getITerms] {$iterm getIoType}] OUTPUT]
    if {![llength $loads]} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
}

# After the tree, chains are stitched again by clock leaf. A link between two flops
# of one leaf has no skew to cover, so hold repair is left with the links between
# leaves (about one a leaf) instead of most links of the chain. Leaves are cut into
# bands of equal flop count from south to north, and each chain runs east along the
# lower half of its band and back west along the upper half, as at placement.
proc stitch_scan_chains_by_leaf {} {
  global scan_chain_max
  set block [ord::get_db_block]
  set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]

  set leaves [dict create]
  foreach inst [scan_flops] {
    set net [[$inst findITerm CLK] getNet]
    dict lappend leaves [$net getName] $inst
  }
  set entries {}
  set count 0
  dict for {name flops} $leaves {
    set sum_x 0
    set sum_y 0
    set members {}
    foreach inst $flops {
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
      lappend members [list $inst $x $y]
    }
    set size [llength $flops]
    lappend entries [list $members [expr {$sum_x / $size}] [expr {$sum_y / $size}] $size]
    incr count $size
  }
  set entries [lsort -integer -index 2 $entries]

  # whole leaves to bands, each leaf by the middle of its share of the count
  set target [expr {double($count) / $chains}]
  set bands [lrepeat $chains {}]
  set before 0
  foreach entry $entries {
    set size [lindex $entry 3]
    set band [expr {min($chains - 1, int(($before + $size / 2.0) / $target))}]
    lset bands $band [concat [lindex $bands $band] [list $entry]]
    incr before $size
  }

  set longest 0
  set links_between 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lindex $bands $chain]
    set half [expr {[llength $band] / 2}]
    set order {}
    foreach entry [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] {
      lappend order {*}[lsort -integer -index 1 [lindex $entry 0]]
      incr links_between
    }
    foreach entry [lsort -integer -decreasing -index 1 [lrange $band $half end]] {
      lappend order {*}[lsort -integer -decreasing -index 1 [lindex $entry 0]]
      incr links_between
    }
    if {[llength $order] > $scan_chain_max} {
      error "scan: chain $chain has [llength $order] flops, over $scan_chain_max"
    }
    set longest [expr {max($longest, [llength $order])}]

    set previous [scan_input_net $block $chain]
    foreach entry $order {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }
    connect_scan_output $block $chain $previous [lindex $order end 0]
  }
  remove_unloaded_buffers $block
  puts "scan: $count flops restitched by clock leaf into $chains chains of at most $longest, [dict size $leaves] leaves"
}

# Buffers that repair put on the old links are left without loads.
proc remove_unloaded_buffers {block} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1 &&
        [[lindex [$net getITerms] 0] getIoType] eq "OUTPUT" && [string match *_scan [$net getName]]} {
      [lindex [$net getITerms] 0] disconnect
      odb::dbNet_destroy $net
    }
  }
  puts "scan: $removed unloaded buffers removed"
}
