source flow/common.tcl
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 2}]
set corner $::env(CHECK_CORNER)
set out $build/views_check
file mkdir $out

source scripts/views_ports.tcl

# Flat timing of the routed block at one corner, in the form of the constraints that
# the timing models were written from (scan_en free, drivers and loads as specified,
# the models' transition at clk). The port budgets are set apart below.
read_db $build/7_final.odb
foreach lib [corner_libs [dict get {slow SS fast FF} $corner]] {
  read_liberty $lib
}
read_spef $build/7_final.spef
set ::clock_tree_built 1
set ::scan_enable_free 1
set views [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : "$build/views"}]
set transition [clock_transition $views/${design}_$corner.lib]
set constraints $out/flat_$corner.sdc
set source [open constraints/func.sdc]
set copy [open $constraints w]
foreach line [split [read $source] \n] {
  if {![regexp {^set_(input|output)_delay } [string trim $line]]} {
    puts $copy [environment [string trim $line] $transition]
  }
}
close $source
close $copy
read_sdc $constraints

set file [open $out/flat_$corner.txt w]
puts $file "latency [format %.1f [mean_clock_arrival clk]]"

# the register clock pin that the budgets count from
set reference [lindex [at_mean_arrival clk] 3]
set early [get_property $reference arrival_min_rise]
set late [get_property $reference arrival_max_rise]
puts $file [format "reference %s %.1f %.1f" [get_full_name $reference] $early $late]
apply_budgets $early $late

# clock arrival at the registers behind the ports, midway between early and late
set clock_pins {}
foreach end [find_timing_paths -from [lsearch -all -inline -not [all_inputs -no_clocks] [get_ports scan_en]] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend clock_pins [get_property $end endpoint]
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
  lappend clock_pins [get_property $end startpoint]
}
set arrivals {}
foreach pin $clock_pins {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other lib_pin_name] in {CLK clk}} {
      dict set arrivals [get_full_name $other] [expr {([get_property $other arrival_max_rise] + [get_property $other arrival_min_rise]) / 2}]
    }
  }
}
set values [dict values $arrivals]
puts $file "registers [llength $values] [format "%.1f %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]"

# transition at the input pins from the specified driver
set slews {}
foreach port [all_inputs -no_clocks] {
  set pin [sta::get_port_pin $port]
  lappend slews [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
set slews [lsort -real $slews]
puts $file [format "input_slew %.1f %.1f %.1f" [lindex $slews 0] [lindex $slews [expr {[llength $slews] / 2}]] [lindex $slews end]]

write_ports $file derated

# supply straps on M8 and M9, macros and outline for the layout views
set block [ord::get_db_block]
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        puts $file "strap $net $layer [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    puts $file "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [um $x] [um $y]"
  }
}
set die [$block getDieArea]
puts $file "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
close $file
