source flow/meshlet_binner/setup.tcl
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/meshlet_binner"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/7_final.odb"}]
if {![file exists $database]} {
  puts "fanout and slvt check: FAIL no database at $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set failures 0

# Cull-pipeline registers, sinks on each output. A buffer or inverter splits the wire
# and not the fanout, so the sinks are the loads and ports reached through repeaters.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

proc sinks_through_repeaters {net} {
  set sinks 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      incr sinks
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ni {INPUT INOUT}} continue
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      incr sinks
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        incr sinks [sinks_through_repeaters [$output getNet]]
      }
    }
  }
  return $sinks
}

set registers 0
set worst_sinks -1
set worst_name ""
set over {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match {*DFF*} $master] && ![string match {SDF*} $master]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![string match {u_cull.*} $name]} continue
  incr registers
  foreach output [$inst getITerms] {
    if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
    set sinks [sinks_through_repeaters [$output getNet]]
    if {$sinks > $worst_sinks} {
      set worst_sinks $sinks
      set worst_name $name
    }
    if {$sinks > $fanout_limit} {
      lappend over [list $name $sinks]
    }
  }
}
if {$registers == 0} {
  puts "fanout: FAIL no register named u_cull.* in $database"
  incr failures
} elseif {[llength $over]} {
  puts "fanout: FAIL [llength $over] of $registers cull-pipeline registers drive more than $fanout_limit sinks through repeaters, worst $worst_name with $worst_sinks sinks"
  foreach entry [lrange [lsort -integer -decreasing -index 1 $over] 0 9] {
    puts "  [lindex $entry 0] ([lindex $entry 1])"
  }
  incr failures
} else {
  puts "fanout: ok $registers cull-pipeline registers, worst $worst_name with $worst_sinks sinks through repeaters (limit $fanout_limit)"
}

# slvt share of standard cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} continue
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "slvt: FAIL no standard cells in $database"
  incr failures
} else {
  set share [expr {double($slvt) / $cells}]
  set text [format "%d of %d standard cells are SLVT, %.1f%% (limit %.1f%%)" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_share_max}]]
  if {$share > $slvt_share_max} {
    puts "slvt: FAIL $text"
    incr failures
  } else {
    puts "slvt: ok $text"
  }
}

if {$failures} {
  puts "fanout and slvt check: FAIL $database"
  exit 1
}
puts "fanout and slvt check: PASS $database"
