source flow/common.tcl
set out $build/hold
file mkdir $out
set view $::env(HOLD_VIEW)
set ::clock_tree_built 1

# Global-route view as the flow repairs it: both corners in one session, routes
# estimated from the guides of a new global route.
if {$view eq "route"} {
  read_stage 6_global_route
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50
  read_constraints
  estimate_parasitics -global_routing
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
    -format json -slack_max 40 > $out/$name.json
}

# clock arrival of every register, midway between early and late, and their mean
lassign [::clock_arrival::measure clk] clock pins means
set file [open $out/${view}_arrival.txt w]
puts $file "means $means"
dict for {pin arrivals} $pins {
  puts $file "[sta::get_full_name $pin] $arrivals"
}
close $file
