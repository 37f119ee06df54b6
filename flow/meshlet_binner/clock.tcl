set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# The SRAMs leave the clock net during synthesis of the tree and join its leaves
# afterwards. Left on, they form a macro tree of their own that clocks them well
# before the flops around them.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq $clock_net} {
      $pin disconnect
      lappend sram_clocks $pin
    }
  }
}

# tree
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 -repair_clock_nets \
  -dont_use_dummy_load

# Leaves of the ungated tree: nets reached from the clock port through buffers alone.
set leaves {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match SDF* $master]} {
      lappend flops $inst
    }
  }
  if {[llength $flops]} {
    lappend leaves $net $flops
  }
}

# Each SRAM gets a leaf buffer of its own beside its clock pin, driven from the
# net that feeds the leaf whose flops lie nearest the pin. On the leaf net itself
# the 25 fF clock pins, several to a leaf, clocked the banks 240 ps after the flops.
set sram_index 0
foreach pin $sram_clocks {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach {net flops} $leaves {
    foreach flop $flops {
      lassign [centre $flop] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clkbuf_sram_$sram_index"]
  set sram_net [odb::dbNet_create $block "clknet_sram_$sram_index"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s on its own %s from %s, %.1f um from the nearest flop of leaf %s" \
    [[$pin getInst] getName] [[$leaf_driver getMaster] getName] [$parent getName] [um $best_distance] [$best getName]]
  incr sram_index
}

# gated branches and memories balanced against the mean
set clock_balance_passes 4
set clock_tolerance_ps 6
set clock_tap_reach_um 20
set clock_trial_taps 3
set clock_guard_ps 15
# Sign-off's clock slew limit is 60 ps at TT. Run 32's worst register clock pins read
# 84 to 86 ps at SS on the final layout where they read 62.1 ps at TT, so the
# balancing keeps each changed net under 70 ps at SS on its placement estimate.
set clock_slew_guard_ps 70
set clock_straggler_ps 25
set sram_clock_lead_ps 60
set sram_tap_reach_um 60
set sram_guard_ps 12
source flow/meshlet_binner/clock_balance.tcl
balance_clock_tree
