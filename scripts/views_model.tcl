source flow/common.tcl
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 2}]
set corner $::env(CHECK_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set views [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : "$build/views"}]
set flat_folder $build/views_check
set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : $flat_folder}]
file mkdir $out
set failures 0
source scripts/views_ports.tcl

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

# facts of the routed block from the flat session
set latency ""
set reference {}
set straps {}
set die {}
set flat [open $flat_folder/flat_$corner.txt]
foreach line [split [read $flat] \n] {
  switch -- [lindex $line 0] {
    latency { set latency [lindex $line 1] }
    reference { set reference [lrange $line 2 3] }
    strap { lappend straps [lrange $line 1 end] }
    die { set die [lrange $line 1 end] }
  }
}
close $flat
if {$latency eq "" || [llength $reference] != 2 || $die eq "" || ![llength $straps]} {
  error "views check: $flat_folder/flat_$corner.txt lacks the latency, the reference, the die or the straps"
}
lassign $reference early late

# abstract and timing models, late for setup and early for hold; the driver cell of the
# port budgets comes from the kit
read_lef $tech_lef
read_lef $views/$design.lef
read_liberty -max $views/${design}_$corner.lib
read_liberty -min $views/${design}_${corner}_early.lib
read_lef [lindex $cell_lefs 0]
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_220122.lib.gz
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "views check: the LEF has no macro $design"
}
foreach library [list ${design}_$corner ${design}_${corner}_early] {
  if {![llength [get_lib_cells -quiet $library/$design]]} {
    error "views check: the Liberty library $library has no cell $design"
  }
}

# the abstract is read before any design exists, so lengths convert by the kit's unit
proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# outline
lassign $die die_x0 die_y0 die_x1 die_y1
set width [um [$master getWidth]]
set height [um [$master getHeight]]
if {abs($width - ($die_x1 - $die_x0)) > 0.001 || abs($height - ($die_y1 - $die_y0)) > 0.001} {
  fail "lef: size $width x $height, die [expr {$die_x1 - $die_x0}] x [expr {$die_y1 - $die_y0}]"
}

# Signal pins on their edges, at most on the top signal layer. The pattern list is the
# specification's port table.
set edges {
  clk west rst_n west record_* west survivor_* west error_flags* west
  scan_* west payload_* north replay_* east
}
set signal_layers_allowed {M1 M2 M3 M4 M5 M6 M7}
set signal_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  lappend signal_pins $name
  set wanted ""
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  set sides {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $signal_layers_allowed} {
        fail "lef: $name on $layer"
      }
      set x0 [um [$box xMin]]
      set y0 [um [$box yMin]]
      set x1 [um [$box xMax]]
      set y1 [um [$box yMax]]
      if {$x0 <= 0.001} { lappend sides west }
      if {$x1 >= $width - 0.001} { lappend sides east }
      if {$y0 <= 0.001} { lappend sides south }
      if {$y1 >= $height - 0.001} { lappend sides north }
    }
  }
  if {$wanted eq ""} {
    fail "lef: $name is not in the port table"
  } elseif {[lsort -unique $sides] ne [list $wanted]} {
    fail "lef: $name on [lsort -unique $sides], wanted $wanted"
  }
}
puts "lef: [llength $signal_pins] signal pins checked against their edges"

# Supply pins are the M9 straps, each one whole. M8 lies under an obstruction.
foreach net {VDD VSS} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    fail "lef: no supply pin $net"
    continue
  }
  set pins {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pins [list [[$box getTechLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [um $value]}]]
    }
  }
  set wanted {}
  foreach strap $straps {
    lassign $strap strap_net layer x0 y0 x1 y1
    if {$strap_net eq $net && $layer eq "M9"} {
      lappend wanted [list M9 {*}[lmap value [list $x0 $y0 $x1 $y1] {format %.3f $value}]]
    }
  }
  set pins [lsort -unique $pins]
  set wanted [lsort -unique $wanted]
  if {$pins ne $wanted} {
    fail "lef: $net has [llength $pins] pin shapes, the layout [llength $wanted] M9 straps, and they differ"
  }
  puts "lef: $net on [llength $pins] M9 straps"
}
set obstructions {}
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq "M8"} {
    lappend obstructions [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $value}]
  }
}
set open 0
set m8 0
foreach strap $straps {
  lassign $strap strap_net layer x0 y0 x1 y1
  if {$layer ne "M8"} continue
  incr m8
  set inside 0
  foreach box $obstructions {
    lassign $box ox0 oy0 ox1 oy1
    if {$ox0 <= $x0 + 0.001 && $oy0 <= $y0 + 0.001 && $ox1 >= $x1 - 0.001 && $oy1 >= $y1 - 0.001} {
      set inside 1
    }
  }
  if {!$inside} {
    incr open
  }
}
if {!$m8 || $open} {
  fail "lef: $open of the layout's $m8 M8 straps lie outside the M8 obstruction"
}
puts "lef: $m8 M8 straps under the obstruction"

# one-instance wrapper
set directions {}
set widths {}
foreach name $signal_pins {
  set direction [string tolower [[$master findMTerm $name] getIoType]]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict set directions $base $direction
    dict set widths $base [expr {max($bit + 1, [dict exists $widths $base] ? [dict get $widths $base] : 0)}]
  } else {
    dict set directions $name $direction
  }
}
set wrapper $out/wrapper_$corner.v
set file [open $wrapper w]
puts $file "module wrapper ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
  if {[dict exists $widths $name]} {
    puts $file "  $direction \[[expr {[dict get $widths $name] - 1}]:0\] $name;"
  } else {
    puts $file "  $direction $name;"
  }
}
puts $file "  $design block ([join [lmap name [dict keys $directions] {format ".%s(%s)" $name $name}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design wrapper

# Clock, drivers, loads, derates and port budgets of the functional constraints, with
# scan_en on its ten cycles as in flat timing. The clock is propagated, since with an
# ideal clock OpenSTA takes the model's own insertion delay (min_clock_tree_path,
# max_clock_tree_path) out of every arc.
set transition [clock_transition $views/${design}_$corner.lib]
set source [open constraints/func.sdc]
set derates {}
foreach line [split [read $source] \n] {
  set line [environment [string trim $line] $transition]
  if {[regexp {^(create_clock|set_clock_uncertainty|set_driving_cell|set_load|set_multicycle_path) } $line]
      || [regexp {^set_timing_derate -(early|late) [0-9.]+ -(cell|net)_delay$} $line]} {
    eval $line
  }
  if {[regexp {^set_timing_derate -(early|late) ([0-9.]+) -cell_delay$} $line -> side factor]} {
    dict set derates $side $factor
  }
}
close $source
if {[dict size $derates] != 2} {
  error "views check: constraints/func.sdc gives no early and late cell derate"
}
set_propagated_clock [get_clocks clk]
apply_budgets $early $late

# The derates that a top applies to the instance: the block's cell derates, which
# scale its delay arcs, and no -cell_check derate, since its setup and hold arcs
# carry the block's derates already. The top's global derates above give the same.
dict for {side factor} $derates {
  set_timing_derate -$side $factor -cell_delay [get_cells block]
}

set file [open $out/model_$corner.txt w]
write_ports $file derated
close $file

if {$failures} {
  puts "views check ($corner): $failures failures"
  exit 1
}
puts "views check ($corner): abstract and model read, wrapper timed"
