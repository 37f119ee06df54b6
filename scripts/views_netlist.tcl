source flow/meshlet_binner/setup.tcl
set build $::env(BUILD_DIR)
set mode $::env(CHECK_MODE)
set views [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : "$build/views"}]
set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/signoff/$design/report.json"}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

# A step that prints a warning fails, because a top reads these views unattended.
proc quietly {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$code} {
    fail "$script: $message"
  }
  foreach line [split $log \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      fail "$script: $line"
    }
  }
}

# netlist, parasitics and the mode's constraints at SS, as a top's timer reads them
foreach lib [corner_libs SS] {
  read_liberty $lib
}
quietly {read_verilog $views/$design.v}
quietly {link_design $design}
puts "netlist: [llength [get_cells *]] instances"

set physical [get_cells -quiet -filter "ref_name =~ TAPCELL* || ref_name =~ FILLER* || ref_name =~ DECAP*" *]
if {[llength $physical]} {
  fail "netlist: [llength $physical] physical-only cells"
}
foreach {pattern count} [list scan_en 1 scan_in* 21 scan_out* 21] {
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] != $count} {
    fail "netlist: [llength $ports] ports $pattern, wanted $count"
  }
}

# every scan output is driven through the chain, not by a tie cell
foreach port [get_ports -quiet scan_out*] {
  set drivers [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == output"]
  if {![llength $drivers] || [string match TIE* [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name]]} {
    fail "netlist: [get_full_name $port] has no driver in a chain"
  }
}

# Every driver with a load has parasitics. Unused SRAM read bits drive no net load.
quietly {read_spef $views/$design.spef}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  fail "spef: the annotation report was not understood"
} elseif {$partial} {
  fail "spef: $partial drivers are partly annotated"
}
set loaded 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {![llength $net]} {
    incr loaded
    fail "spef: $name, an unannotated driver, is on no net"
  } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr loaded
    fail "spef: $name drives a load and has no parasitics"
  }
}
puts "spef: $unannotated drivers without parasitics, $loaded of them with a load"

set ::clock_tree_built 1
quietly {read_sdc $views/$design.$mode.sdc}
set setup [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] / 1000.0}]
set hold [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] / 1000.0}]
puts [format "timing: %s at SS, worst setup %.4f ns, hold %.4f ns" $mode $setup $hold]

# The sign-off run timed the same layout, and its functional figures must come back.
# Shift is left out: with scan_en held at 1, OpenSTA passes no clock edge through a
# clock gate, so the gated registers go untimed here while sign-off times them.
set period [get_property [get_clocks clk] period]
if {$period != [dict get {func 1000 shift 10000} $mode]} {
  fail "sdc: clk has a period of $period ps in mode $mode"
}
if {$mode ne "func"} {
  puts "timing: $mode not compared with sign-off, since OpenSTA leaves gated registers untimed with scan_en at 1"
} elseif {![file exists $report]} {
  fail "no sign-off report at $report to compare with"
} else {
  set file [open $report]
  set text [read $file]
  close $file
  foreach {side value} [list setup $setup hold $hold] {
    if {![regexp "\"${side}_slack_${mode}_SS_ns\": (\[-0-9.e\]+)" $text -> recorded]} {
      fail "$report has no ${side}_slack_${mode}_SS_ns"
    } elseif {abs($value - $recorded) > 0.002} {
      fail [format "timing: %s %s slack %.4f ns, sign-off %.4f ns" $mode $side $value $recorded]
    }
  }
}

if {$failures} {
  puts "views netlist check ($mode): $failures failures"
  exit 1
}
puts "views netlist check ($mode): netlist, parasitics and constraints read back"
