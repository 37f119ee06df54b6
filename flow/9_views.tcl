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
  set libs [corner_libs [dict get {slow SS fast FF} $corner]]
  foreach lib $libs {
    read_liberty $lib
  }
  read_spef $build/7_final.spef

  # write_timing_model counts the clock port's driving cell into every arc, so clk
  # gets a transition instead. The data inputs keep the specified driver.
  set constraints $build/9_views.$corner.sdc
  set source [open constraints/func.sdc]
  set copy [open $constraints w]
  set derates {}
  foreach line [split [read $source] \n] {
    regexp {^set_load ([0-9.]+) \[all_outputs\]$} $line -> load
    if {[regexp {^set_timing_derate -(early|late) ([0-9.]+) -cell_delay$} $line -> side factor]} {
      dict set derates $side $factor
    }
    if {[regexp {^(set_driving_cell .*) \[all_inputs\]$} [string trim $line] -> driver]} {
      set line "$driver \[all_inputs -no_clocks\]"
    }
    if {![string match {set_multicycle_path *} [string trim $line]]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
  if {![info exists load] || ![info exists driver] || [dict size $derates] != 2
      || ![regexp {\-lib_cell (\S+) -pin (\S+)$} $driver -> driver_cell driver_pin]} {
    error "views: constraints/func.sdc lacks the inputs' driving cell, the outputs' load or the cell derates"
  }
  set ::scan_enable_free 1
  tee -quiet -variable log "read_sdc $constraints"
  puts $log
  if {[regexp {(?:WARNING|ERROR) STA-[0-9]+[^\n]*} $log problem]} {
    error "views: $problem"
  }
  set clock_transition_ps 30
  set_input_transition $clock_transition_ps [get_ports clk]

  # The writer takes no derate into its setup and hold arcs, and a top's derate on the
  # instance scales only delay arcs, so the checks are measured here with the block's
  # own derates and written over the writer's. Each is the worst check from the input
  # port with its specified driver, without uncertainty or port delay, and a one-cycle
  # relation like the writer's, so the copy above has no scan_en multicycle.
  set_clock_uncertainty -setup 0 [get_clocks clk]
  set_clock_uncertainty -hold 0 [get_clocks clk]
  set_input_delay 0 -clock clk [all_inputs -no_clocks]
  set model $views/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner $model

  set period [get_property [get_clocks clk] period]
  set checks {}
  set ports {}
  foreach port [all_inputs -no_clocks] {
    set pin [sta::get_port_pin $port]
    dict set ports [get_full_name $port] $port
    foreach edge {rise fall} {
      set setup [get_property $pin slack_max_$edge]
      set hold [get_property $pin slack_min_$edge]
      if {abs($setup) < 1e20} {
        dict set checks [get_full_name $port] setup_rising,$edge [expr {$period - $setup}]
      }
      if {abs($hold) < 1e20} {
        dict set checks [get_full_name $port] hold_rising,$edge [expr {-$hold}]
      }
    }
  }

  # A top adds its driver's delay into the model pin's capacitance, that of the whole
  # port net, in front of these arcs, so that delay comes out of them again. The timer
  # takes a driving cell's delay from its table at zero input transition, less the
  # delay into no load, both found by linear extension beyond the table.
  proc interpolate {points values x} {
    set i 0
    while {$i < [llength $points] - 2 && [lindex $points [expr {$i + 1}]] < $x} {
      incr i
    }
    lassign [lrange $points $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
  }
  set tables {}
  foreach lib $libs {
    set file [open $lib rb]
    set text [read $file]
    close $file
    if {[string match *.gz $lib]} {
      set text [zlib gunzip $text]
    }
    set at [string first "cell ($driver_cell)" $text]
    if {$at < 0} continue
    set at [string first "pin ($driver_pin)" $text $at]
    foreach edge {rise fall} {
      set pattern {cell_EDGE \((\w+)\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \(([^)]+)\);}
      set axes {lu_table_template \(TEMPLATE\) \{\s*variable_1 : input_net_transition;}
      if {![regexp -start $at [string map [list EDGE $edge] $pattern] $text -> template transitions capacitances rows]
          || ![regexp [string map [list TEMPLATE $template] $axes] $text]} {
        error "views: no $edge delay table of $driver_cell in $lib"
      }
      set transitions [split [string map {" " ""} $transitions] ,]
      set capacitances [split [string map {" " ""} $capacitances] ,]
      set rows [lmap row [regexp -all -inline {"[^"]+"} $rows] {split [string map {" " "" \" ""} $row] ,}]
      set unloaded {}
      for {set column 0} {$column < [llength $capacitances]} {incr column} {
        lappend unloaded [interpolate [lrange $transitions 0 1] [lmap row [lrange $rows 0 1] {lindex $row $column}] 0]
      }
      dict set tables $edge [list $capacitances $unloaded]
    }
    break
  }
  if {[dict size $tables] != 2} {
    error "views: no Liberty view of $driver_cell"
  }
  proc driver_delay {table capacitance} {
    lassign $table capacitances delays
    return [expr {[interpolate $capacitances $delays $capacitance] - [interpolate $capacitances $delays 0]}]
  }

  # The writer gives each output one clock-to-output arc. Its arcs came out up to
  # 12 ps above this session's own arrivals from the registers at the specified load
  # (run 13), so every arc is moved onto the late arrival there, without derates,
  # which the top applies to the instance. An early model beside it takes the early
  # arrival, for a top that reads it with read_liberty -min, since the late arc alone
  # would hide hold misses at the top.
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
  set type ""
  set direction ""
  set written {}
  foreach line $lines {
    regexp {^    pin\("([^"]+)"\) \{$} $line -> pin
    regexp {^ +timing_type : ([a-z_]+);$} $line -> type
    regexp {^ +([a-z_]+)\([a-z_0-9]*\) \{$} $line -> table
    regexp {^ +index_1\("([^"]+)"\);$} $line -> loads
    regexp {^      direction : ([a-z]+);$} $line -> direction
    regexp {^      capacitance : ([0-9.]+);$} $line -> capacitance
    if {[regexp {^  comment +: } $line]} {
      set note "$clock_transition_ps ps at clk, $driver_cell at the data inputs, block derates in the setup and hold arcs"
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
    if {$direction eq "output" && [regexp {^      capacitance : } $line]} {
      lappend late "      capacitance : 0.0000;"
      lappend early "      capacitance : 0.0000;"
      continue
    }

    # setup and hold arcs from the derated checks, less the top's derated driver
    if {$type in {setup_rising hold_rising} && $table in {rise_constraint fall_constraint}
        && [regexp {^( +values\(")[^"]+("\);)$} $line -> head tail]} {
      set edge [string range $table 0 3]
      if {![dict exists $checks $pin $type,$edge]} {
        error "views: the writer gives $pin a $type $edge arc that this session does not time"
      }
      set delay [driver_delay [dict get $tables $edge] $capacitance]
      if {$type eq "setup_rising"} {
        set value [expr {[dict get $checks $pin $type,$edge] - [dict get $derates late] * $delay}]
      } else {
        set value [expr {[dict get $checks $pin $type,$edge] + [dict get $derates early] * $delay}]
      }
      lappend late $head[format %.5f $value]$tail
      lappend early $head[format %.5f $value]$tail
      dict set written $pin $type,$edge 1
      continue
    }

    if {![dict exists $arrivals $pin] || $table ni {cell_rise cell_fall}
        || ![regexp {^( +values\(")([^"]+)("\);)$} $line -> head values tail]} {
      lappend late $line
      lappend early $line
      continue
    }

    # the table's delay at the specified load
    set points [lmap value [split $loads ,] {string trim $value}]
    set delays [lmap value [split $values ,] {string trim $value}]
    set at_load [interpolate $points $delays $load]
    set edge [string range $table 5 end]
    foreach side {max min} {
      set shift [expr {[dict get $arrivals $pin $side,$edge] - $at_load}]
      dict set moved $side $head[join [lmap value $delays {format %.5f [expr {$value + $shift}]}] {,}]$tail
    }
    lappend late [dict get $moved max]
    lappend early [dict get $moved min]
  }

  # An input that the writer leaves without an arc must have no path (record_data
  # bits that no packet reads). OpenSTA gives such a port a finite slack once port
  # delays have changed, so the path search decides.
  dict for {port keys} $checks {
    dict for {key value} $keys {
      lassign [split $key ,] type edge
      if {![dict exists $written $port $key]
          && [llength [find_timing_paths -${edge}_from [dict get $ports $port] -path_delay [dict get {setup_rising max hold_rising min} $type] -group_path_count 1]]} {
        error "views: $port has a $key check but no arc from the writer"
      }
    }
  }
  foreach {path content} [list $model $late $views/${design}_${corner}_early.lib $early] {
    set file [open $path w]
    puts -nonewline $file [join $content \n]
    close $file
  }
  exit
}

# SDC of each mode, as signoff reads it at SS: parasitics first, then the mode's file.
# The port budgets count from the register nearest the mean clock arrival, and with
# both corners loaded that register is chosen over both, so that the SS budgets moved
# from sign-off's (run 34: hold 2.6 ps apart). SS is loaded alone for that reason.
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
  foreach lib [corner_libs SS] {
    read_liberty $lib
  }
  read_spef $build/7_final.spef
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
