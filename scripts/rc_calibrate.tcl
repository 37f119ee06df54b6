set command_threads [thread_count]
source flow/common.tcl
set_thread_count $command_threads
set out $::env(RC_OUT)
set view $::env(RC_VIEW)
file mkdir $out

foreach file [list $build/7_final.odb $build/7_final.spef] {
  if {![file exists $file]} {
    error "rc calibrate: $file is missing"
  }
}
read_db $build/7_final.odb
read_corners
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set routing_layers {}
foreach level {1 2 3 4 5 6 7} {
  lappend routing_layers [$tech findRoutingLayer $level]
}

proc layer_lengths {lengths} {
  global routing_layers
  set row {}
  foreach layer $routing_layers {
    lappend row [format %.4f [um [lindex $lengths [$layer getNumber]]]]
  }
  foreach layer $routing_layers {
    lappend row [lindex $lengths [[$layer getUpperLayer] getNumber]]
  }
  return $row
}

proc sink_delay {driver pin} {
  set worst 0.0
  foreach edge {rise fall} {
    set delay [sta::find_elmore $driver $pin $edge max]
    if {$delay ne "" && $delay > $worst} {
      set worst $delay
    }
  }
  return [expr {$worst * 1e12}]
}

# Elmore delay to the sink that the extraction finds slowest, or to the slowest sink
proc net_delay {name} {
  global sinks
  set net [get_nets $name]
  set drivers [sta::net_driver_pins $net]
  if {[llength $drivers] != 1} {
    error "rc calibrate: net $name has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  if {[dict exists $sinks $name]} {
    set pin [get_pins [dict get $sinks $name]]
    return [list [sink_delay $driver $pin] [get_full_name $pin]]
  }
  set worst 0.0
  set slowest -
  foreach pin [get_pins -quiet -of $net] {
    if {[get_property $pin direction] ne "input"} continue
    set delay [sink_delay $driver $pin]
    if {$delay > $worst || $slowest eq "-"} {
      set worst $delay
      set slowest [get_full_name $pin]
    }
  }
  return [list $worst $slowest]
}

proc write_elmore {path} {
  global sinks
  set file [open $path w]
  dict for {name pin} $sinks {
    puts $file "$name\t[format %.5f [lindex [net_delay $name] 0]]"
  }
  close $file
}

set sinks {}
if {[info exists ::env(RC_SINKS)] && $::env(RC_SINKS) ne ""} {
  set file [open $::env(RC_SINKS)]
  while {[gets $file line] >= 0} {
    if {[llength [split $line "\t"]] != 2} {
      error "rc calibrate: unparsed line in $::env(RC_SINKS): $line"
    }
    dict set sinks {*}[split $line "\t"]
  }
  close $file
}

set routed {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  dict set routed [$net getName] [layer_lengths [drt::route_layer_lengths $wire]]
}
if {[dict size $routed] == 0} {
  error "rc calibrate: $build/7_final.odb holds no routed net"
}

# The route view takes the wires out and routes the same netlist again as the flow's
# global route does. The extracted view reads the sign-off parasitics.
if {$view eq "route"} {
  dict for {name lengths} $routed {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    $net clearGuides
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50
  set ::clock_tree_built 1
  read_constraints

  # One estimate per layer with unit values on that layer alone, and one with the vias
  # alone, give what the estimate charges to each layer, pin connections included,
  # which the global-route lengths leave out. The capacitance basis sets unit
  # capacitance as well; the delay basis keeps the capacitance given.
  set basis [expr {[info exists ::env(RC_BASIS)] ? $::env(RC_BASIS) : ""}]
  if {$basis eq "delay" && [dict size $sinks] == 0} {
    error "rc calibrate: the delay basis needs the sinks in RC_SINKS"
  }
  if {$basis ne ""} {
    foreach part {M2 M3 M4 M5 M6 M7 via} {
      source $platform_dir/setRC.tcl
      foreach layer $routing_layers {
        set name [$layer getName]
        set unit [expr {$name eq $part ? 1.0 : 1e-9}]
        if {$basis eq "capacitance"} {
          set_layer_rc -layer $name -resistance $unit -capacitance $unit
        } elseif {[dict exists $::env(RC_CAPACITANCE) $name]} {
          set_layer_rc -layer $name -resistance $unit -capacitance [dict get $::env(RC_CAPACITANCE) $name]
        } else {
          set_layer_rc -layer $name -resistance $unit -capacitance 1e-9
        }
        if {$part ne "via"} {
          set_layer_rc -via [[$layer getUpperLayer] getName] -resistance 1e-9
        }
      }
      if {$basis eq "capacitance"} {
        estimate_parasitics -global_routing -spef_file $out/basis_$part.spef
      } else {
        estimate_parasitics -global_routing
        sta::find_delays
        write_elmore $out/basis_$part.tsv
      }
    }
  }

  source $platform_dir/setRC.tcl
  if {[info exists ::env(RC_SETTINGS)] && $::env(RC_SETTINGS) ne ""} {
    source $::env(RC_SETTINGS)
  }
  estimate_parasitics -global_routing -spef_file $out/route.spef
} elseif {$view eq "extracted"} {
  read_spef -corner slow $build/7_final.spef
  set ::clock_tree_built 1
  read_constraints
} else {
  error "rc calibrate: unknown view $view"
}
sta::find_delays

# every routed net: class, wire capacitance, Elmore delay and sink, lengths by layer
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
set scene [sta::find_scene slow]
set file [open $out/$view.tsv w]
dict for {name lengths} $routed {
  set db_net [$block findNet $name]
  set class [expr {[dict exists $clock_nets $name] || [$db_net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  set global [expr {$view eq "route" ? [layer_lengths [grt::route_layer_lengths $db_net]] : {}}]
  lassign [net_delay $name] delay pin
  set capacitance [expr {[[get_nets $name] wire_capacitance $scene max] * 1e15}]
  puts $file [join [concat $name $class [format %.5f $capacitance] [format %.5f $delay] $pin $global $lengths] "\t"]
}
close $file
puts "rc calibrate: [dict size $routed] routed nets written to $out/$view.tsv"
