# Prints the [power] sources of the sign-off configuration for the grid in the
# database: each assumed bump is a pad of pad_size um, and feeds every M9 strap of
# its net under the pad at points pad_step um apart along the strap.
source flow/common.tcl
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_pdn.odb"}]
set block [ord::get_db_block]

# bump centres in die coordinates (um)
set bumps {
  VDD {29.88 25 73.08 25 116.28 25 159.48 25 29.88 75 73.08 75 116.28 75 159.48 75 29.88 125 73.08 125 116.28 125 159.48 125}
  VSS {5.08 50 48.28 50 91.48 50 134.68 50 177.88 50 5.08 100 48.28 100 91.48 100 134.68 100 177.88 100}
}
set pad_size 16.0
set pad_step 2.0

foreach {net_name centres} $bumps {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMin]] [um [$box yMax]]]
    }
  }
  if {![llength $straps]} {
    error "power sources: $net_name has no M9 straps"
  }
  set points {}
  foreach {x y} $centres {
    set fed 0
    foreach strap $straps {
      lassign $strap strap_x strap_y0 strap_y1
      if {abs($strap_x - $x) > $pad_size / 2} continue
      for {set offset [expr {-$pad_size / 2 + $pad_step / 2}]} {$offset < $pad_size / 2} {set offset [expr {$offset + $pad_step}]} {
        set point_y [expr {$y + $offset}]
        if {$point_y < $strap_y0 || $point_y > $strap_y1} continue
        lappend points [format {["M9", %.3f, %.2f]} $strap_x $point_y]
        incr fed
      }
    }
    if {!$fed} {
      error "power sources: no $net_name strap under the bump at ($x, $y)"
    }
  }
  puts "sources.$net_name = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
}
