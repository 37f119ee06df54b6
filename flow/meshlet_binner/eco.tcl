# Cull-pipeline registers are cloned from placed positions. A register's sinks are
# the loads that it reaches through buffers and inverters, because SDFHx1 has only
# QN and most registers drive their loads through an inverter. The sinks are halved
# along the longer side of their spread until each group holds at most one below
# the fanout limit, which leaves a place for the scan link that stitching adds.
# The group nearest the register keeps it, and every other group gets a clone at
# its centre with its own copy of the inverters between register and loads.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} {
    return 0
  }
  set net [[repeater_pin $inst OUTPUT] getNet]
  return [expr {$net ne "NULL" && ![llength [$net getBTerms]]}]
}

proc repeater_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no $direction pin"
}

# Each sink is {iterm x y repeaters}, the repeaters in order from the register.
proc tree_sinks {net path ports_name} {
  upvar $ports_name ports
  incr ports [llength [$net getBTerms]]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ni {INPUT INOUT}} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend sinks {*}[tree_sinks [[repeater_pin $inst OUTPUT] getNet] [concat $path [list $inst]] ports]
    } else {
      lassign [centre $inst] x y
      lappend sinks [list $iterm $x $y $path]
    }
  }
  return $sinks
}

proc split_sinks {sinks limit {count 0}} {
  set count [expr {max($count, int(ceil(double([llength $sinks]) / $limit)))}]
  if {$count <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sinks [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $sinks]
  set first [expr {$count / 2}]
  set cut [expr {[llength $sinks] * $first / $count}]
  return [concat \
    [split_sinks [lrange $sinks 0 [expr {$cut - 1}]] $limit $first] \
    [split_sinks [lrange $sinks $cut end] $limit [expr {$count - $first}]]]
}

proc clone_name {base kind} {
  set block [ord::get_db_block]
  regsub {_clone[0-9]+$} $base {} base
  set index 1
  while {[$block find$kind "${base}_clone$index"] ne "NULL"} {
    incr index
  }
  return "${base}_clone$index"
}

proc cull_registers_over {limit} {
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_flop $inst] || ![string match {u_cull.*} [string map {\\ {}} [$inst getName]]]} continue
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    set ports 0
    set sinks [tree_sinks $net {} ports]
    if {$ports} {
      puts "eco: [$inst getName] reaches a port, left alone"
    } elseif {[llength $sinks] > $limit} {
      lappend over $inst
    }
  }
  return $over
}

set block [ord::get_db_block]
set group_limit [expr {$fanout_limit - 1}]
set cloned 0
set clones 0
set copies 0

# A clone's loads can include the D pins of clones made later, so the search repeats.
for {set pass 1} {$pass <= 4} {incr pass} {
  set over [cull_registers_over $group_limit]
  if {![llength $over]} break

  # placement buffers on these trees go, and repair_design buffers the split nets again
  set buffers {}
  foreach inst $over {
    set ports 0
    foreach sink [tree_sinks [[$inst findITerm QN] getNet] {} ports] {
      foreach repeater [lindex $sink 3] {
        if {[string match BUF* [[$repeater getMaster] getName]]} {
          lappend buffers [$repeater getName]
        }
      }
    }
  }
  set buffers [lsort -unique $buffers]
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }

  foreach inst $over {
    set ports 0
    set sinks [tree_sinks [[$inst findITerm QN] getNet] {} ports]
    set groups [split_sinks $sinks $group_limit]

    # register stays with the nearest group
    lassign [centre $inst] home_x home_y
    set centres {}
    set kept 0
    set nearest {}
    foreach members $groups {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $members {lindex $sink 1}]] / double([llength $members]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $members {lindex $sink 2}]] / double([llength $members]))}]
      set distance [expr {abs($x - $home_x) + abs($y - $home_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set kept [llength $centres]
      }
      lappend centres [list $x $y]
    }

    set depth [dict create]
    foreach sink $sinks {
      set level 0
      foreach repeater [lindex $sink 3] {
        dict set depth $repeater [incr level]
      }
    }

    for {set group 0} {$group < [llength $groups]} {incr group} {
      if {$group == $kept} continue
      lassign [lindex $centres $group] x y
      set clone [odb::dbInst_create $block [$inst getMaster] [clone_name [$inst getName] Inst]]
      foreach pin {CLK D SE SI} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
          [$clone findITerm $pin] connect [$iterm getNet]
        }
      }
      set clone_net [odb::dbNet_create $block [clone_name [[[$inst findITerm QN] getNet] getName] Net]]
      [$clone findITerm QN] connect $clone_net
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr clones

      set copied [dict create]
      foreach sink [lindex $groups $group] {
        lassign $sink iterm sink_x sink_y path
        set net $clone_net
        foreach repeater $path {
          if {![dict exists $copied $repeater]} {
            set copy [odb::dbInst_create $block [$repeater getMaster] [clone_name [$repeater getName] Inst]]
            [$copy findITerm [[[repeater_pin $repeater INPUT] getMTerm] getName]] connect $net
            set output [$copy findITerm [[[repeater_pin $repeater OUTPUT] getMTerm] getName]]
            set copy_net [odb::dbNet_create $block [clone_name [[[repeater_pin $repeater OUTPUT] getNet] getName] Net]]
            $output connect $copy_net
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            dict set copied $repeater $copy_net
            incr copies
          }
          set net [dict get $copied $repeater]
        }
        $iterm disconnect
        $iterm connect $net
      }
    }

    # repeaters left without loads, deepest first
    foreach {repeater level} [lsort -integer -decreasing -stride 2 -index 1 $depth] {
      set net [[repeater_pin $repeater OUTPUT] getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $net
    }
    incr cloned
  }
  puts "eco: pass $pass cloned [llength $over] cull-pipeline registers, buffers removed [llength $buffers]"
}
puts "eco: $cloned cull-pipeline registers cloned into $clones clones with $copies repeater copies"

set left [cull_registers_over $group_limit]
if {[llength $left]} {
  puts "eco: [llength $left] cull-pipeline registers still reach more than $group_limit sinks"
}
