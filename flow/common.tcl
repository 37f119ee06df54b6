source flow/meshlet_binner/setup.tcl
set build $::env(BUILD_DIR)
set_thread_count $threads

proc read_corners {} {
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach lib [corner_libs $tag] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_kit {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_corners
}

proc read_stage {name} {
  global build
  read_db $build/$name.odb
  read_corners
}

# The flow times scan_en like any input, so that repair also sees the shift paths.
# A constraint that matches nothing stops the flow.
proc read_constraints {} {
  global platform_dir
  set ::scan_enable_free 1
  tee -quiet -variable log {read_sdc constraints/func.sdc}
  puts $log
  if {[regexp {(?:WARNING|ERROR) STA-[0-9]+[^\n]*} $log problem]} {
    error "constraints: $problem"
  }
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# An unconstrained endpoint, an unclocked register or a loop stops the flow.
proc check_constraints {} {
  tee -quiet -variable log {check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks}
  puts $log
  if {[string trim $log] ne ""} {
    error "constraints: check_setup found problems"
  }
}

proc write_stage {name} {
  global build
  write_db $build/$name.odb
}

# Hold repair with the delay cells allowed for this step alone, keeping a setup margin.
proc repair_hold {margin setup_margin} {
  global hold_delay_cells
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -max_buffer_percent 20
  set_dont_use $hold_delay_cells
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc is_flop {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match {*DFF*} $name] || [string match {SDF*} $name]}]
}

# Slack at both corners, area and the global-route congestion estimate.
proc report_stage {name} {
  global build
  set file [open $build/$name.rpt w]
  foreach corner {slow fast} {
    puts $file [format "%s setup worst slack %.1f ps, total negative %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner]]
    puts $file [format "%s hold worst slack %.1f ps, total negative %.1f ps" $corner \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  close $file
  tee -file $build/$name.rpt -append {report_design_area}
  tee -file $build/$name.rpt -append {report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1}
  tee -file $build/$name.rpt -append {report_cell_usage}
}

proc save_picture {path args} {
  set options {}
  foreach option $args {
    lappend options -display_option $option
  }
  save_image -resolution 0.25 {*}$options $path
}
