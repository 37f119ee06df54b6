set command_threads [thread_count]
source flow/common.tcl
set_thread_count $command_threads
set out [expr {[info exists ::env(HOLD_DIR)] ? $::env(HOLD_DIR) : "$build/hold"}]
file mkdir $out
set view $::env(HOLD_VIEW)
set ::clock_tree_built 1

# Global-route view as the flow repairs it: both corners in one session, routes
# estimated from the guides of a new global route. On a routed stage the wires are
# taken out first, so that both views time the same netlist and placement. The routes
# are estimated before the constraints are read, as the extracted views read their
# parasitics first. The port budgets' reference register is chosen on the parasitics
# present then, and chosen without wires it made inputs read 9 ps (FF) to 16 ps (SS)
# early on run 29's layout.
if {$view eq "route"} {
  read_stage $::env(HOLD_ROUTE_STAGE)
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50
  source $platform_dir/setRC.tcl
  source $::env(HOLD_LAYER_RC)
  estimate_parasitics -global_routing
  read_constraints
  source $::env(HOLD_LAYER_RC)
  set corners {slow fast}
} else {
  # extracted view as sign-off reads it: one corner a session, the constraints after the parasitics
  set corner $view
  read_db $build/7_final.odb
  foreach lib [corner_libs [dict get {slow SS fast FF} $corner]] {
    read_liberty $lib
  }
  read_spef $build/7_final.spef
  read_constraints
  set corners {""}
}

foreach corner $corners {
  set name [expr {$corner eq "" ? $view : "route_$corner"}]
  set options [expr {$corner eq "" ? {} : [list -corner $corner]}]
  report_checks -path_delay min {*}$options -group_path_count 100000 -endpoint_path_count 1 \
    -format json -slack_max 80 > $out/$name.json
  if {$name in {slow route_slow}} {
    report_checks -path_delay max {*}$options -group_path_count 5000 -endpoint_path_count 1 \
      -format json > $out/${name}_setup.json
  }
}

# clock arrival of every register, midway between early and late, and their mean
lassign [::clock_arrival::measure clk] clock pins means
set file [open $out/${view}_arrival.txt w]
puts $file "means $means"
dict for {pin arrivals} $pins {
  puts $file "[sta::get_full_name $pin] $arrivals"
}
close $file
