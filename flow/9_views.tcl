source flow/common.tcl
if {[info exists ::env(VIEW_THREADS)]} {
  set_thread_count $::env(VIEW_THREADS)
}
set views $build/views
file mkdir $views
read_db $build/7_final.odb
set ::clock_tree_built 1

# Timing model, one session a corner: with several corners loaded, the fast model
# takes the slow clock-to-output. The flow's form of the functional constraints is
# read, so that the model also carries the scan ports' arcs.
if {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) ne ""} {
  set corner $::env(VIEW_CORNER)
  foreach lib [corner_libs [dict get {slow SS fast FF} $corner]] {
    read_liberty $lib
  }
  read_spef $build/7_final.spef

  # write_timing_model counts the clock port's driving cell into every arc, so the
  # model is written without set_driving_cell and with a transition at each input.
  set constraints $build/9_views.$corner.sdc
  set source [open constraints/func.sdc]
  set copy [open $constraints w]
  foreach line [split [read $source] \n] {
    regexp {^set_load ([0-9.]+) \[all_outputs\]$} $line -> load
    if {![string match {set_driving_cell *} [string trim $line]]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
  if {![info exists load]} {
    error "views: constraints/func.sdc sets no load on the outputs"
  }
  set ::scan_enable_free 1
  tee -quiet -variable log "read_sdc $constraints"
  puts $log
  if {[regexp {(?:WARNING|ERROR) STA-[0-9]+[^\n]*} $log problem]} {
    error "views: $problem"
  }

  # The data inputs get the median transition that the specified BUFx4 gives at their
  # pins (run 13), because the model's setup and hold arcs are single values.
  set data_transition_ps [dict get {slow 14 fast 7} $corner]
  set clock_transition_ps 30
  set_input_transition $data_transition_ps [all_inputs -no_clocks]
  set_input_transition $clock_transition_ps [get_ports clk]
  set model $views/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner $model

  # The writer gives each output one clock-to-output arc and no derate. Its arcs came
  # out up to 12 ps above this session's own arrivals from the registers at the
  # specified load (run 13), so every arc is moved onto the late arrival there. An
  # early model beside it takes the early arrival, for a top that reads it with
  # read_liberty -min, since the late arc alone would hide hold misses at the top.
  unset_timing_derate
  set arrivals {}
  foreach side {max min} {
    foreach end [find_timing_paths -from [all_registers -clock_pins] -to [all_outputs] -path_delay $side \
                   -group_path_count 100000 -endpoint_path_count 8] {
      set key [list [get_full_name [[$end vertex] pin]] $side,[dict get {^ rise v fall} [$end end_transition]]]
      set arrival [sta::time_sta_ui [$end data_arrival_time]]
      if {![dict exists $arrivals {*}$key] || ($side eq "max" ? $arrival > [dict get $arrivals {*}$key] : $arrival < [dict get $arrivals {*}$key])} {
        dict set arrivals {*}$key $arrival
      }
    }
  }
  # An output tied to a constant cell has no arc (survivor_data[31:29], zero by the
  # packet format). Every other output must have all four arrivals.
  set tied {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend tied [$bterm getName]
      }
    }
  }
  puts "views: outputs tied to a constant, without arcs: [lsort -dictionary $tied]"
  foreach port [all_outputs] {
    if {[get_full_name $port] in $tied} {
      continue
    }
    foreach key {max,rise max,fall min,rise min,fall} {
      if {![dict exists $arrivals [get_full_name $port] $key]} {
        error "views: [get_full_name $port] has no $key path from a register"
      }
    }
  }
  set file [open $model]
  set lines [split [read $file] \n]
  close $file
  set late {}
  set early {}
  set pin ""
  set table ""
  set direction ""
  foreach line $lines {
    regexp {^    pin\("([^"]+)"\) \{$} $line -> pin
    regexp {^ +([a-z_]+)\([a-z_0-9]*\) \{$} $line -> table
    regexp {^ +index_1\("([^"]+)"\);$} $line -> loads
    if {[regexp {^  comment +: } $line]} {
      set note "input transition $data_transition_ps ps, $clock_transition_ps ps at clk"
      lappend late "  comment : \"$note\";"
      lappend early "  comment : \"$note, early clock-to-output arcs\";"
      continue
    }
    if {[regexp {^library \(} $line]} {
      lappend late $line
      lappend early "library (${design}_${corner}_early) \{"
      continue
    }

    # The writer gives an output pin the capacitance of the block's own wire to it,
    # which a top would add to the load that the arc's table already covers.
    regexp {^      direction : ([a-z]+);$} $line -> direction
    if {$direction eq "output" && [regexp {^      capacitance : } $line]} {
      lappend late "      capacitance : 0.0000;"
      lappend early "      capacitance : 0.0000;"
      continue
    }
    if {![dict exists $arrivals $pin] || $table ni {cell_rise cell_fall}
        || ![regexp {^( +values\(")([^"]+)("\);)$} $line -> head values tail]} {
      lappend late $line
      lappend early $line
      continue
    }

    # the table's delay at the specified load, by linear interpolation
    set points [lmap value [split $loads ,] {string trim $value}]
    set delays [lmap value [split $values ,] {string trim $value}]
    set i 0
    while {$i < [llength $points] - 2 && [lindex $points [expr {$i + 1}]] < $load} {
      incr i
    }
    lassign [lrange $points $i [expr {$i + 1}]] x0 x1
    lassign [lrange $delays $i [expr {$i + 1}]] y0 y1
    set at_load [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
    set edge [string range $table 5 end]
    foreach side {max min} {
      set shift [expr {[dict get $arrivals $pin $side,$edge] - $at_load}]
      dict set moved $side $head[join [lmap value $delays {format %.5f [expr {$value + $shift}]}] {,}]$tail
    }
    lappend late [dict get $moved max]
    lappend early [dict get $moved min]
  }
  foreach {path content} [list $model $late $views/${design}_${corner}_early.lib $early] {
    set file [open $path w]
    puts -nonewline $file [join $content \n]
    close $file
  }
  exit
}

# SDC of each mode, as signoff reads it: parasitics first, then the mode's file
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
  read_corners
  foreach corner {slow fast} {
    read_spef -corner $corner $build/7_final.spef
  }
  set ::scan_enable_free 0
  read_sdc constraints/$::env(VIEW_MODE).sdc
  write_sdc -no_timestamp $views/$design.$::env(VIEW_MODE).sdc
  exit
}

# Abstract, netlist without the physical-only cells, parasitics and layout
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog -remove_cells [concat $fill_cells $tap_cell] $views/$design.v
file copy -force $build/7_final.spef $views/$design.spef
file copy -force $build/7_final.gds $views/$design.gds
