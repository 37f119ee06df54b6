# Cull-pipeline registers that drive more than the fanout limit are cloned from
# placed positions: the sinks are sorted along the longer side of their spread,
# cut into groups, and each group after the first gets a clone of the register
# placed at the group's centre. A group leaves one place for the scan input that
# stitching adds later.
set block [ord::get_db_block]
set cloned 0
set clones 0
foreach inst [$block getInsts] {
  if {![is_flop $inst] || ![string match {u_cull.*} [string map {\\ {}} [$inst getName]]]} continue
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [centre [$iterm getInst]] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set group_limit [expr {$fanout_limit - 1}]
  if {[llength $sinks] <= $group_limit || [llength [$net getBTerms]]} continue

  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sinks [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $sinks]
  set groups [expr {int(ceil(double([llength $sinks]) / $group_limit))}]
  set size [expr {int(ceil(double([llength $sinks]) / $groups))}]

  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name "[$inst getName]_clone$group"
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin {CLK D SE SI} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        [$clone findITerm $pin] connect [$iterm getNet]
      }
    }
    set clone_net [odb::dbNet_create $block "[$net getName]_clone$group"]
    [$clone findITerm QN] connect $clone_net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $clone_net
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $clone setPlacementStatus PLACED
    incr clones
  }
  incr cloned
}
puts "eco: $cloned cull-pipeline registers cloned into $clones clones"
