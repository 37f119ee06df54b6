# Port budgets of constraints/func.sdc as plain delays on the clock, counted from the
# reference register's clock arrival: late for data into the block and for the hold of
# data out of it, early otherwise. Plain delays keep the flat session from crediting
# clock reconvergence between that register and the port's own.
proc apply_budgets {early late} {
  set count 0
  set source [open constraints/func.sdc]
  foreach line [split [read $source] \n] {
    set line [string trim $line]
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp {^set_(input|output)_delay \{\*\}\$outside -(max|min) ([0-9.]+) \[get_ports (.+)\]$} $line -> side bound delay ports]} {
      error "views check: budget not understood: $line"
    }
    set arrival [dict get [list input,max $late input,min $early output,max $early output,min $late] $side,$bound]
    if {$side eq "input"} {
      set_input_delay -clock clk -$bound [expr {$delay + $arrival}] [get_ports [lindex $ports 0]]
    } else {
      set_output_delay -clock clk -$bound [expr {$delay - $arrival}] [get_ports [lindex $ports 0]]
    }
    incr count
  }
  close $source
  if {!$count} {
    error "views check: no port budget in constraints/func.sdc"
  }
}

# Worst slack through each port and the outputs' arrivals, in ps
proc write_ports {file tag} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk VDD VSS}} continue
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {abs($setup) > 1e20 && abs($hold) > 1e20} {
      puts $file [format "slack_%s %s %s inf inf" $tag $name [get_property $port direction]]
      continue
    }
    puts $file [format "slack_%s %s %s %.1f %.1f" $tag $name [get_property $port direction] $setup $hold]
  }
  foreach side {max min} {
    foreach end [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 10000 -endpoint_path_count 1] {
      puts $file [format "arrival_%s_%s %s %.1f" $side $tag [get_full_name [[$end vertex] pin]] \
        [sta::time_sta_ui [$end data_arrival_time]]]
    }
  }
}

# The models name the clock transition that they were written with, and both views of
# the check give clk that transition. The other inputs keep their driving cell.
proc clock_transition {model} {
  set file [open $model]
  set text [read $file]
  close $file
  if {![regexp {([0-9.]+) ps at clk} $text -> transition]} {
    error "views check: $model names no clock transition"
  }
  return $transition
}

proc environment {line transition} {
  if {[regexp {^set_driving_cell .*\[all_inputs\]$} $line]} {
    set line [string map {{[all_inputs]} {[all_inputs -no_clocks]}} $line]
    return "$line\nset_input_transition $transition \[get_ports clk\]"
  }
  return $line
}
