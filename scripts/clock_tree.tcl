source flow/meshlet_binner/setup.tcl

# Targets at flop clock pins in func mode. The insertion band is centred on release 1.0
# (run 29), because the chip's tree is balanced to it and the port budgets count from it.
set skew_max_ps 35.0
set insertion_band_ps 10.0
set insertion_ps {slow 281.5 fast 167.8}

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/meshlet_binner"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/7_final.odb"}]
set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build/7_final.spef"}]
set out [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : $build}]
set corner $::env(CHECK_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "clock tree: FAIL, $text"
}

proc finish {} {
  global failures tag
  if {[llength $failures]} {
    puts "clock tree: $tag FAIL, [llength $failures] failures"
    exit 1
  }
  puts "clock tree: $tag PASS"
  exit 0
}

foreach file [list $database $parasitics constraints/func.sdc] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
if {[llength $failures]} {
  finish
}

# one corner a session, the parasitics before the constraints
suppress_message STA 1212
foreach lib [corner_libs $tag] {
  read_liberty $lib
}
read_db $database
read_spef $parasitics
set ::clock_tree_built 1
read_sdc constraints/func.sdc

if {[llength [get_clocks -quiet clk]] != 1 || ![get_property [get_clocks clk] is_propagated]} {
  fail "clk is not a propagated clock"
  finish
}

# func mode holds the gates' test enable at 0
set gate_cells [get_cells -quiet -filter "ref_name =~ ICG*"]
set enabled {}
foreach pin [get_pins -quiet -of_objects $gate_cells -filter "lib_pin_name == SE"] {
  if {[sta::pin_sim_logic_value $pin] ne "0"} {
    lappend enabled [get_full_name $pin]
  }
}
if {[llength $enabled]} {
  fail "[llength $enabled] clock gate test enables are not held at 0: [join [lrange $enabled 0 4] {, }]"
}

# Each clock net is traced up to the port once. Buffers and inverters pass the clock on
# from pin A, clock gates from CLK.
proc tree_above {net} {
  global tree
  set name [$net getName]
  if {[info exists tree($name)]} {
    return $tree($name)
  }
  set tree($name) {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    if {[llength [$net getBTerms]]} {
      set tree($name) [list [[lindex [$net getBTerms] 0] getName] port {}]
    }
    return $tree($name)
  }
  set inst [$driver getInst]
  set inst_name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
  set upper [$inst findITerm $input]
  if {$upper eq "NULL" || [$upper getNet] eq "NULL"} {
    set tree($name) [list $inst_name $master {}]
    return $tree($name)
  }
  lassign [tree_above [$upper getNet]] - - gates
  if {[string match ICG* $master]} {
    set gates [concat [list $inst_name] $gates]
  }
  set tree($name) [list $inst_name $master $gates]
  return $tree($name)
}

# clock pins by kind
set flops {}
set srams {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $pin
  } else {
    lappend flops $pin
  }
}
set gates [get_pins -quiet -of_objects $gate_cells -filter "lib_pin_name == CLK"]
set db_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match {*DFF*} $name] || [string match {SDF*} $name]} {
    incr db_flops
  }
}
if {![llength $flops]} {
  fail "no flop clock pins in $database"
  finish
}
if {[llength $flops] != $db_flops} {
  fail "the timer finds [llength $flops] flop clock pins and the database $db_flops flops"
}

# The active edge of a flop comes from its clock-to-output arc, one lookup a master.
proc active_edge {pin} {
  global edge_of
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![info exists edge_of($master)]} {
    set edge_of($master) ""
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "Reg Clk to Q"} {
        set edge_of($master) [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
    $edges finish
  }
  return $edge_of($master)
}

# Arrival of the active edge, early and late, and their midpoint as the pin's latency,
# which is how the port budgets and sign-off count it.
proc arrival_row {pin kind edge} {
  global rows missing
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e20 || abs($late) > 1e20} {
    lappend missing "[get_full_name $pin] ($kind)"
    return
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  lassign [tree_above $net] driver driver_master gates
  lappend rows($kind) [list [get_full_name $pin] [expr {($early + $late) / 2.0}] $early $late \
    [[$inst getMaster] getName] $driver $driver_master [expr {[llength $gates] ? [lindex $gates 0] : "-"}]]
}

foreach kind {flop sram gate} {
  set rows($kind) {}
}
set missing {}
foreach pin $flops {
  set edge [active_edge $pin]
  if {$edge eq ""} {
    lappend missing "[get_full_name $pin] (flop without a clock-to-output arc)"
    continue
  }
  arrival_row $pin flop $edge
}
foreach pin $srams {
  arrival_row $pin sram rise
}
foreach pin $gates {
  arrival_row $pin gate rise
}
if {[llength $missing]} {
  fail "[llength $missing] clock pins have no arrival of their active edge: [join [lrange $missing 0 9] {, }]"
}

# every net of the tree has parasitics
set tree_drivers {}
foreach name [array names tree] {
  lassign $tree($name) driver driver_master
  if {$driver_master eq "port"} {
    dict set tree_drivers $driver 1
  } elseif {$driver ne ""} {
    set output [expr {[string match ICG* $driver_master] ? "GCLK" : "Y"}]
    dict set tree_drivers $driver/$output 1
  }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation]} {
  fail "the parasitic annotation report was not understood"
}
set bare {}
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> name] && [dict exists $tree_drivers [string map {\\ {}} $name]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  fail "[llength $bare] clock tree drivers have no parasitics in $parasitics: [join [lrange $bare 0 9] {, }]"
}

# per-pin table, latest first
set table $out/clock_tree_$corner.txt
set file [open $table w]
puts $file "func mode at $tag, times in ps, latency midway between early and late"
puts $file [format "%-5s %-60s %7s %7s %7s %-24s %-34s %-24s %s" \
  kind pin latency early late cell driver "driver cell" "clock gate"]
foreach kind {flop sram gate} {
  foreach row [lsort -real -decreasing -index 1 $rows($kind)] {
    lassign $row name latency early late master driver driver_master gate
    puts $file [format "%-5s %-60s %7.1f %7.1f %7.1f %-24s %-34s %-24s %s" \
      $kind $name $latency $early $late $master $driver $driver_master $gate]
  }
}
close $file

# figures
proc spread {kind} {
  global rows
  set values [lmap row $rows($kind) {lindex $row 1}]
  if {![llength $values]} {
    return {0 0 0 0}
  }
  set sum [tcl::mathop::+ {*}$values]
  return [list [llength $values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

lassign [spread flop] count mean earliest latest
set skew [expr {$latest - $earliest}]
set target [dict get $insertion_ps $corner]
puts [format "clock tree: %s %d flop clock pins, mean %.1f ps (target %.1f +- %.1f), skew %.1f ps (%.1f to %.1f)" \
  $tag $count $mean $target $insertion_band_ps $skew $earliest $latest]
lassign [spread sram] sram_count sram_mean sram_earliest sram_latest
puts [format "clock tree: %s %d SRAM clock pins, %.1f to %.1f ps" $tag $sram_count $sram_earliest $sram_latest]
lassign [spread gate] gate_count gate_mean gate_earliest gate_latest
puts [format "clock tree: %s %d clock gate pins, %.1f to %.1f ps" $tag $gate_count $gate_earliest $gate_latest]
set ranked [lsort -real -decreasing -index 1 $rows(flop)]
foreach {label rows_shown} [list latest [lrange $ranked 0 9] earliest [lreverse [lrange $ranked end-9 end]]] {
  foreach row $rows_shown {
    lassign $row name latency - - - driver driver_master gate
    puts [format "clock tree: %s %-8s %7.1f %-60s %s (%s) %s" $tag $label $latency $name $driver $driver_master $gate]
  }
}
puts "clock tree: $tag table in $table"

if {![llength $srams]} {
  fail "no SRAM clock pins in $database"
}
if {abs($mean - $target) > $insertion_band_ps} {
  fail [format "mean insertion at %s %.1f ps is outside %.1f +- %.1f ps" $tag $mean $target $insertion_band_ps]
}
# Skew is judged at SS. At FF it is given for information.
if {$corner eq "slow" && $skew > $skew_max_ps} {
  fail [format "skew at SS %.1f ps is above %.1f ps" $skew $skew_max_ps]
}
finish
