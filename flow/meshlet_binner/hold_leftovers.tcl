# Hold endpoints that repair_timing leaves below its margin on the extraction.
#
# repair_timing estimates again the nets that it works on, and can then take a path
# for met that the extraction still fails. In run 32's ECO stage the repair read the
# net of the input replay_ready at 10.3 fF, against 5.1 fF extracted, and the hold
# path from it to u_replay.pop_q at +5.9 ps at FF, against -2.1 ps, so it added
# nothing there; a second repair after the extraction was read again did the same,
# and the routed layout kept the miss (-1.8 ps in the stage, -0.8 ps at sign-off).
#
# The caller reads the extraction again first, so that every net that the repair
# left as it was carries its extracted wires. Each endpoint below the margin at
# either corner then gets a delay cell in front of its pin, placed at the pin's
# cell, while the endpoint's setup slack exceeds the setup margin by 100 ps; a second and a third follow
# while it is still below the margin. Returns the endpoints, each with its slack
# before and after and the cells added.

proc hold_leftover_endpoints {margin} {
  set pins {}
  foreach corner {slow fast} {
    tee -quiet -variable log [list report_checks -path_delay min -scenes $corner \
      -group_path_count 1000 -slack_max [expr {$margin - 0.001}] -format end]
    foreach line [split $log "\n"] {
      if {![regexp {\((VIOLATED|MET)\)} $line]} {
        continue
      }
      if {![regexp {^(\S+/\S+)\s+\(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> pin slack]} {
        error "hold leftovers: unparsed endpoint line: $line"
      }
      if {![dict exists $pins $pin] || $slack < [dict get $pins $pin]} {
        dict set pins $pin $slack
      }
    }
  }
  return $pins
}

proc repair_hold_leftovers {margin setup_margin cell} {
  set result {}
  set count 0
  dict for {pin slack} [hold_leftover_endpoints $margin] {
    set term [get_pins $pin]
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $term]]]
    set location [$inst getLocation]
    set cells 0
    set now $slack
    while {$now < $margin && $cells < 3} {
      set setup [get_property $term slack_max]
      if {$setup < $setup_margin + 100} {
        break
      }
      incr count
      insert_buffer -buffer_cell $cell -load_pins [list $term] \
        -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
        -buffer_name hold_leftover_$count -net_name hold_leftover_net_$count
      incr cells
      set term [get_pins $pin]
      set now [get_property $term slack_min]
    }
    dict set result $pin [list $slack $now $cells]
  }
  return $result
}
