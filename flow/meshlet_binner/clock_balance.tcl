# The tree builder taps the clock gates as if every gated branch had the same depth,
# so small gated groups (descriptor slots, payload beat groups) arrive up to 30 ps
# after the mean and large ones up to 25 ps before it. After the tree is built, each
# gate whose registers are off the mean is tried on nearby taps of the ungated tree,
# upstream of a delay buffer that feeds it, and at a larger drive, and keeps the
# change that brings its registers nearest the mean. No buffer is added. The SRAM
# clock buffers get the same treatment as the gates with a target ahead of the mean,
# which gives the memory inputs their hold time without delay cells.

proc clock_pin_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || $value != $value || abs($value) > 1e6} {
    error "clock balance: no arrival at [get_full_name $pin]"
  }
  return $value
}

proc iterm_arrival {iterm} {
  return [clock_pin_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_clock_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && ![string match clkbuf_sram_* [$inst getName]]}]
}

proc clock_in {inst} {
  if {[is_gate $inst] || [is_flop $inst]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc clock_out {inst} {
  if {[is_gate $inst]} {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm Y]
}

proc loads {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# buffer nets reached from a net through buffers alone
proc buffer_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [loads $net] {
      if {[is_clock_buffer [$iterm getInst]]} {
        lappend pending [[clock_out [$iterm getInst]] getNet]
      }
    }
  }
  return $nets
}

proc branch_flops {net} {
  set flops {}
  foreach branch [buffer_nets $net] {
    foreach iterm [loads $branch] {
      if {[is_flop [$iterm getInst]]} {
        lappend flops [$iterm getInst]
      }
    }
  }
  return $flops
}

# registers below a net through buffers and clock gates
proc subtree_flops {net} {
  set flops {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        lappend flops $inst
      } elseif {[is_clock_buffer $inst] || [is_gate $inst]} {
        lappend pending [[clock_out $inst] getNet]
      }
    }
  }
  return $flops
}

# Worst clock slew at the registers' clock pins. A trial may not take it above the
# guard, or above what it was before, since a smaller leaf buffer or a longer leaf
# slows every pin on the net (run 32: a leaf of 36 registers sized down to BUFx4 gave
# the block's 19 clock slew misses at sign-off).
proc clock_slew {flops} {
  set worst 0.0
  foreach flop $flops {
    set value [get_property [get_pins [$flop getName]/CLK] slew_max]
    if {![string is double -strict $value] || $value != $value || abs($value) > 1e6} {
      error "clock balance: no slew at [$flop getName]/CLK"
    }
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

proc within_slew_guard {before after} {
  return [expr {$after <= max($::clock_slew_guard_ps, $before)}]
}

proc mean_arrival {flops} {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [iterm_arrival [$flop findITerm CLK]]}]
  }
  return [expr {$sum / [llength $flops]}]
}

proc flop_summary {label} {
  set values {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_flop $inst]} {
      lappend values [iterm_arrival [$inst findITerm CLK]]
    }
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set flops [lmap inst [[ord::get_db_block] getInsts] {expr {[is_flop $inst] ? $inst : [continue]}}]
  puts [format "clock balance: %s, %d flops, mean %.1f ps, min %.1f, max %.1f, spread %.1f, worst clock slew %.1f" $label \
    [llength $values] $mean [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] \
    [clock_slew $flops]]
  return [list $mean [lindex $values 0] [lindex $values end]]
}

proc distance_um {iterm other} {
  lassign [centre [$iterm getInst]] x y
  lassign [centre [$other getInst]] ox oy
  return [um [expr {abs($x - $ox) + abs($y - $oy)}]]
}

# Taps of the ungated tree within reach of the pin, nearest arrival first, each as
# {net predicted-arrival}. The prediction is the arrival at the net's pin nearest
# the moved pin.
proc nearby_taps {iterm nets wanted count} {
  global clock_tap_reach_um
  set taps {}
  foreach net $nets {
    if {$net eq [$iterm getNet]} continue
    set nearest ""
    set nearest_distance inf
    foreach pin [$net getITerms] {
      set distance [distance_um $iterm $pin]
      if {$distance < $nearest_distance} {
        set nearest $pin
        set nearest_distance $distance
      }
    }
    if {$nearest eq "" || $nearest_distance > $clock_tap_reach_um} continue
    if {[$nearest getIoType] eq "OUTPUT"} {
      set arrival [iterm_arrival [clock_in [$nearest getInst]]]
    } else {
      set arrival [iterm_arrival $nearest]
    }
    lappend taps [list $net $arrival [expr {abs($arrival - $wanted)}]]
  }
  return [lrange [lsort -real -index 2 $taps] 0 [expr {$count - 1}]]
}

# A moved pin changes the load of two nets. The timer computes a net's driver again
# when a pin joins the net, but not when one leaves it, and est::estimate_parasitic_net
# gives a net new parasitics without timing its driver again. So the net that a pin
# left keeps its driver's delay and slew for the old load: 2.3 to 4.5 ps at the
# registers below it in probes on run 36's tree, until the next full estimate. One of
# the left net's loads is therefore disconnected and connected again, which times the
# driver for its present load. A connection change drops the net's parasitics, so the
# nets are estimated after it. Timed so, every trial and undo of the probes read the
# same arrivals as a full delay calculation (record Release 1.2 exact clock balancing).
# Swapping the driver's master instead, as before, dropped the parasitics of the
# driver's input net as well and left them unestimated.
proc retime_driver {net} {
  foreach iterm [loads $net] {
    $iterm disconnect
    $iterm connect $net
    return
  }
}

proc estimate_net {net} {
  est::estimate_parasitic_net [sta::find_net [$net getName]]
}

# Only the two nets of a moved pin get new parasitics, which keeps a trial to a
# fraction of a second.
proc set_tap {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  retime_driver $old
  estimate_net $old
  estimate_net $net
}

# A new master is timed again with the nets on its pins, whose parasitics the swap
# drops, so each of them is estimated again.
proc set_master {inst master} {
  $inst swapMaster $master
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      estimate_net $net
    }
  }
}

proc direct_flops {net} {
  set flops {}
  foreach iterm [loads $net] {
    if {[is_flop [$iterm getInst]]} {
      lappend flops [$iterm getInst]
    }
  }
  return $flops
}

# The earliest and latest offsets from the target among the registers. A trial may
# not take either side beyond the guard band or beyond where it already was, so
# that a register already early does not license a late one.
proc offset_range {flops target} {
  set early 0.0
  set late 0.0
  foreach flop $flops {
    set offset [expr {[iterm_arrival [$flop findITerm CLK]] - $target}]
    set early [expr {min($early, $offset)}]
    set late [expr {max($late, $offset)}]
  }
  return [list $early $late]
}

proc within_guard {before after guard} {
  lassign $before early late
  lassign $after new_early new_late
  return [expr {$new_late <= max($guard, $late) && $new_early >= min(-$guard, $early)}]
}

# A change also shifts registers that its trial scope does not list: a lighter or
# heavier net moves everything below it. So a change is kept only if every register
# below the changed nets stays within the guard band around the target, or no further
# out than the furthest of them was. No register can then move past the block's
# extremes or the band. A rule that the whole block's spread may not grow refused
# most changes once several leaves shared an extreme, since a leaf brought in moved
# the others by a fraction of a picosecond (run 36's tree: four ungated leaves at
# +23 to +24 ps that a BUFx12f brought to +9 to +12 ps stayed). The recorded
# arrivals of the other registers are read afresh after every full estimate.
proc record_arrivals {} {
  set ::balance_arrivals [flop_arrivals]
}

# The recorded arrivals, kept up to date change by change, must equal a full estimate's.
# The stage stops if any register is off by more than 0.01 ps, since the passes would
# then choose and guard on arrivals that are not the tree's.
proc check_recorded_arrivals {label} {
  set worst 0.0
  set where ""
  dict for {flop arrival} [flop_arrivals] {
    set drift [expr {abs($arrival - [dict get $::balance_arrivals $flop])}]
    if {$drift > $worst} {
      set worst $drift
      set where [$flop getName]
    }
  }
  puts [format "clock balance: %s, recorded arrivals within %.3f ps of the full estimate" $label $worst]
  if {$worst > 0.01} {
    error [format "clock balance: %s, recorded arrival of %s is %.2f ps off the full estimate" $label $where $worst]
  }
}

proc keeps_guard {affected target guard} {
  set changed {}
  set early 0.0
  set late 0.0
  set new_early 0.0
  set new_late 0.0
  foreach flop $affected {
    set old [expr {[dict get $::balance_arrivals $flop] - $target}]
    set arrival [iterm_arrival [$flop findITerm CLK]]
    set new [expr {$arrival - $target}]
    set early [expr {min($early, $old)}]
    set late [expr {max($late, $old)}]
    set new_early [expr {min($new_early, $new)}]
    set new_late [expr {max($new_late, $new)}]
    dict set changed $flop $arrival
  }
  if {![within_guard [list $early $late] [list $new_early $new_late] $guard]} {
    return 0
  }
  set ::balance_arrivals [dict merge $::balance_arrivals $changed]
  return 1
}

proc apply_change {iterm trial} {
  lassign $trial kind value sized_master
  if {$kind eq "tap"} {
    set undo [list tap $iterm [$iterm getNet]]
    set_tap $iterm $value
  } else {
    set undo [list master $value [$value getMaster]]
    set_master $value $sized_master
  }
  return $undo
}

proc undo_change {undo} {
  lassign $undo kind object before
  if {$kind eq "tap"} {
    set_tap $object $before
  } else {
    set_master $object $before
  }
}

# Each trial is applied, timed and undone, and the best one applied again. A trial
# counts only if the registers on the nets it loads or unloads stay within the guard
# band, or no worse than before, since a moved pin slows its new net's other loads.
proc balance_unit {inst flops target taps} {
  global clock_trial_taps clock_guard_ps taps_used
  set db [ord::get_db]
  set iterm [clock_in $inst]
  set home [$iterm getNet]
  set offset [expr {[mean_arrival $flops] - $target}]
  set wanted [expr {[iterm_arrival $iterm] - $offset}]

  set trials {}
  set free [lmap net $taps {expr {[dict exists $taps_used $net] ? [continue] : $net}}]
  foreach tap [nearby_taps $iterm $free $wanted $clock_trial_taps] {
    lappend trials [list tap [lindex $tap 0]]
  }
  set driver [[$home getFirstOutput] getInst]
  if {$offset > 0 && [string match delaybuf_* [$driver getName]]} {
    lappend trials [list tap [[clock_in $driver] getNet]]
  }
  if {$offset > 0 && [is_gate $inst]} {
    foreach size {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L} {
      lappend trials [list master $inst [$db findMaster $size]]
    }
  }

  # An early branch is slowed by a smaller buffer below the gate, or a smaller leaf,
  # which saves clock power as well.
  set sized $inst
  if {[is_gate $inst]} {
    set below [loads [[clock_out $inst] getNet]]
    set sized [expr {[llength $below] == 1 && [is_clock_buffer [[lindex $below 0] getInst]] ? [[lindex $below 0] getInst] : ""}]
  }
  if {$sized ne "" && [is_clock_buffer $sized]} {
    set sizes [expr {$offset < 0 ? {BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L} : {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}}]
    foreach size $sizes {
      if {$size ne [[$sized getMaster] getName]} {
        lappend trials [list master $sized [$db findMaster $size]]
      }
    }
  }

  set candidates {}
  foreach trial $trials {
    lassign $trial kind value sized_master
    if {$kind eq "master"} {
      set sized $value
      set value $sized_master
      set before_master [$sized getMaster]
    }
    set scope [concat $flops [direct_flops $home]]
    if {$kind eq "tap"} {
      set scope [concat $scope [direct_flops $value]]
    }
    set range [offset_range $scope $target]
    set slew [clock_slew $scope]
    if {$kind eq "tap"} {
      set_tap $iterm $value
    } else {
      set_master $sized $value
    }
    if {[catch {
      set error [expr {abs([mean_arrival $flops] - $target)}]
      set guarded [expr {[within_guard $range [offset_range $scope $target] $clock_guard_ps]
        && [within_slew_guard $slew [clock_slew $scope]]}]
    }]} {
      set error inf
      set guarded 0
    }
    if {$error < abs($offset) - 1.0 && $guarded} {
      lappend candidates [list $error $trial]
    }
    if {$kind eq "tap"} {
      set_tap $iterm $home
    } else {
      set_master $sized $before_master
    }
  }

  # best first, kept only if the block's spread holds
  foreach candidate [lsort -real -index 0 $candidates] {
    set trial [lindex $candidate 1]
    lassign $trial kind value
    set affected [subtree_flops $home]
    if {$kind eq "tap"} {
      set affected [concat $affected [subtree_flops $value]]
    }
    set undo [apply_change $iterm $trial]
    if {![keeps_guard $affected $target $clock_guard_ps]} {
      undo_change $undo
      incr ::balance_refused
      continue
    }
    lappend ::balance_undo $undo
    lassign $trial kind value sized_master
    if {$kind eq "tap"} {
      dict set taps_used $value 1
      set change "to [$value getName]"
    } else {
      set change "[$value getName] to [$sized_master getName]"
    }
    puts [format "clock balance: %s %+.1f ps, %s, now %+.1f" [$inst getName] $offset $change [expr {[mean_arrival $flops] - $target}]]
    return 1
  }
  return 0
}

# Tree buffers that the moves left without loads are removed.
proc remove_idle_clock_buffers {} {
  set count 0
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]] || ![is_clock_buffer $inst]} continue
      set net [[clock_out $inst] getNet]
      if {$net eq "NULL" || [$net getBTermCount] || [llength [loads $net]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
    incr count $removed
  }
  puts "clock balance: $count idle tree buffers removed"
}

proc balance_clock_tree {} {
  global clock_balance_passes clock_tolerance_ps sram_clock_lead_ps clock_straggler_ps
  set block [ord::get_db_block]
  set root [[$block findBTerm clk] getNet]

  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics -placement
  set target [lindex [flop_summary "tree as built"] 0]
  record_arrivals

  set best_spread inf
  for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
    set ::balance_undo {}
    set ::balance_refused 0
    set ungated [buffer_nets $root]
    set ::taps_used {}

    # gates and ungated leaf buffers, worst first
    set units {}
    foreach net $ungated {
      foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[is_gate $inst]} {
          set flops [branch_flops [[clock_out $inst] getNet]]
        } elseif {[is_clock_buffer $inst] && ![llength [lsearch -all -inline -not [lmap sink [loads [[clock_out $inst] getNet]] {is_flop [$sink getInst]}] 1]]} {
          set flops [lmap sink [loads [[clock_out $inst] getNet]] {$sink getInst}]
        } else {
          continue
        }
        if {![llength $flops]} continue
        set offset [expr {[mean_arrival $flops] - $target}]
        if {abs($offset) > $clock_tolerance_ps} {
          lappend units [list [expr {abs($offset)}] $inst $flops]
        }
      }
    }
    set changed 0
    set outputs [lmap unit $units {[clock_out [lindex $unit 1]] getNet}]
    set taps [lmap net $ungated {expr {$net in $outputs ? [continue] : $net}}]
    foreach unit [lsort -real -decreasing -index 0 $units] {
      lassign $unit size inst flops
      if {abs([mean_arrival $flops] - $target) > $clock_tolerance_ps} {
        incr changed [balance_unit $inst $flops $target $taps]
      }
    }

    # leaf buffers inside each gated branch, on taps of their own branch below the
    # gate, whose weak output is left alone
    foreach gate [$block getInsts] {
      if {![is_gate $gate]} continue
      set gated [[clock_out $gate] getNet]
      set branch [lrange [buffer_nets $gated] 1 end]
      set units {}
      foreach net [concat [list $gated] $branch] {
        foreach iterm [loads $net] {
          set inst [$iterm getInst]
          if {![is_clock_buffer $inst]} continue
          set flops [lmap sink [loads [[clock_out $inst] getNet]] {$sink getInst}]
          if {![llength $flops] || [llength [lsearch -all -inline -not [lmap flop $flops {is_flop $flop}] 1]]} continue
          set offset [expr {[mean_arrival $flops] - $target}]
          if {abs($offset) > $clock_tolerance_ps} {
            lappend units [list [expr {abs($offset)}] $inst $flops]
          }
        }
      }
      set leaves [lmap unit $units {[clock_out [lindex $unit 1]] getNet}]
      set taps [lmap net $branch {expr {$net in $leaves ? [continue] : $net}}]
      foreach unit [lsort -real -decreasing -index 0 $units] {
        lassign $unit size inst flops
        incr changed [balance_unit $inst $flops $target $taps]
      }
    }

    # single registers far off the mean, on taps of their own branch
    set gated_branches {}
    foreach gate [$block getInsts] {
      if {[is_gate $gate]} {
        set nets [buffer_nets [[clock_out $gate] getNet]]
        foreach net $nets {
          dict set gated_branches $net [lrange $nets 1 end]
        }
      }
    }
    foreach inst [$block getInsts] {
      if {![is_flop $inst]} continue
      set offset [expr {[iterm_arrival [$inst findITerm CLK]] - $target}]
      if {abs($offset) <= $clock_straggler_ps} continue
      set net [[$inst findITerm CLK] getNet]
      if {[dict exists $gated_branches $net]} {
        set taps [dict get $gated_branches $net]
      } else {
        set taps $ungated
      }
      incr changed [balance_unit $inst [list $inst] $target $taps]
    }

    estimate_parasitics -placement
    check_recorded_arrivals "pass $pass"
    lassign [flop_summary "pass $pass, $changed changes, $::balance_refused refused by the guard below the changed nets"] mean earliest latest
    record_arrivals
    # A pass that widens the spread is undone and ends the passes, since its moves
    # act on each other through the nets they share (run 31: 45.6 ps after the
    # second pass, 48.2 and 53.5 after the third and fourth).
    if {$latest - $earliest > $best_spread} {
      foreach change [lreverse $::balance_undo] {
        undo_change $change
      }
      estimate_parasitics -placement
      flop_summary "pass $pass undone"
      record_arrivals
      break
    }
    set best_spread [expr {$latest - $earliest}]
    if {!$changed} break
  }
  # Memories after the gates, so that no later gate move loads their taps, and on
  # the tree without the buffers that the passes left idle.
  remove_idle_clock_buffers
  estimate_parasitics -placement
  record_arrivals
  set ungated [buffer_nets $root]
  set ::balance_refused 0
  for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_sram_* [$inst getName]]} continue
      set memory [[lindex [loads [[clock_out $inst] getNet]] 0] getInst]
      set offset [expr {[iterm_arrival [$memory findITerm clk]] - ($target - $sram_clock_lead_ps)}]
      if {abs($offset) > $clock_tolerance_ps} {
        incr changed [balance_memory $inst $memory [expr {$target - $sram_clock_lead_ps}] $ungated]
      }
    }
    if {!$changed} break
  }
  estimate_parasitics -placement
  check_recorded_arrivals "memories"
  flop_summary "memories, $::balance_refused refused by the guard below the changed nets"
  remove_idle_clock_buffers
  estimate_parasitics -placement
  flop_summary "balanced"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      puts [format "clock balance: %s clock %+.1f ps from the mean" [$inst getName] [expr {[iterm_arrival [$inst findITerm clk]] - $target}]]
    }
  }
}

# A memory's clock buffer stands at its pin on the macro's edge, far from most taps,
# so its input may reach further than a register's. There are only ten memories, so
# each one tries every tap within that reach and each other size of its buffer, and
# a tap may serve several of them. Its trials guard every register below the nets
# they load, through buffers and gates, since a far tap is often high in the tree.
# With the three taps nearest in predicted arrival, each used once a pass, run 36's
# tree left the vertex memory 19.8 ps and bank 7 93.7 ps short of their lead, where
# a larger buffer gave the vertex memory 13 ps and a tap that bank 4 already used
# gave bank 7 90 ps within the guard (record Release 1.2 exact clock balancing).
proc balance_memory {buffer memory wanted_at_memory taps} {
  global sram_guard_ps clock_tap_reach_um sram_tap_reach_um
  set db [ord::get_db]
  set register_reach $clock_tap_reach_um
  set clock_tap_reach_um $sram_tap_reach_um
  set iterm [clock_in $buffer]
  set home [$iterm getNet]
  set pin [$memory findITerm clk]
  set offset [expr {[iterm_arrival $pin] - $wanted_at_memory}]
  set target [expr {$wanted_at_memory + $::sram_clock_lead_ps}]
  set trials {}
  foreach tap [nearby_taps $iterm $taps [expr {[iterm_arrival $iterm] - $offset}] [llength $taps]] {
    lappend trials [list tap [lindex $tap 0]]
  }
  foreach size {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
    if {$size ne [[$buffer getMaster] getName]} {
      lappend trials [list master $buffer [$db findMaster $size]]
    }
  }
  set clock_tap_reach_um $register_reach

  set candidates {}
  foreach trial $trials {
    lassign $trial kind value sized_master
    set scope [subtree_flops $home]
    if {$kind eq "tap"} {
      set scope [concat $scope [subtree_flops $value]]
    }
    set range [offset_range $scope $target]
    set slew [clock_slew $scope]
    set undo [apply_change $iterm $trial]
    if {[catch {
      set error [expr {abs([iterm_arrival $pin] - $wanted_at_memory)}]
      set guarded [expr {[within_guard $range [offset_range $scope $target] $sram_guard_ps]
        && [within_slew_guard $slew [clock_slew $scope]]}]
    }]} {
      set error inf
      set guarded 0
    }
    if {$error < abs($offset) - 1.0 && $guarded} {
      lappend candidates [list $error $trial]
    }
    undo_change $undo
  }

  foreach candidate [lsort -real -index 0 $candidates] {
    set trial [lindex $candidate 1]
    lassign $trial kind value sized_master
    set affected [subtree_flops $home]
    if {$kind eq "tap"} {
      set affected [concat $affected [subtree_flops $value]]
    }
    set undo [apply_change $iterm $trial]
    if {![keeps_guard $affected $target $sram_guard_ps]} {
      undo_change $undo
      incr ::balance_refused
      continue
    }
    set change [expr {$kind eq "tap" ? "to [$value getName]" : "[$buffer getName] to [$sized_master getName]"}]
    puts [format "clock balance: %s %+.1f ps, %s, now %+.1f" [$memory getName] $offset $change [expr {[iterm_arrival $pin] - $wanted_at_memory}]]
    return 1
  }
  return 0
}

# clock arrivals at every register, for the ECO stage's report
proc flop_arrivals {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_flop $inst]} {
      dict set arrivals $inst [iterm_arrival [$inst findITerm CLK]]
    }
  }
  return $arrivals
}

