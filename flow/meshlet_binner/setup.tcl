set design meshlet_binner
set threads 8

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {L R SL}
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_names {fakeram7_256x32 fakeram7_64x256}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
  lappend macro_lefs $platform_dir/lef/$name.lef
  lappend macro_libs $lib_dir/$name.lib
}

# liberty by corner (SS slow, FF fast); the SRAM views are typical only
proc corner_libs {corner} {
  global lib_dir macro_libs
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return [concat $libs $macro_libs]
}

# synthesis
set synth_map_target_ps 1100
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set slvt_share_max 0.25

# floorplan
set core_utilization 0.53
set core_aspect 1.2
set core_margin 1.08
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set scan_flop_area 0.3645
set macro_halo 1.0

# outline fixed at RTL freeze
set frozen_core_width 176.904
set frozen_core_height 147.420
set utilization_placed_max 0.62

# scan
set layout_dont_use_cells [concat [lsearch -all -inline -not -exact $dont_use_cells SDF*] SDFL*]
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_chain_max 500
set scan_out_buffer BUFx2_ASAP7_75t_L

# power grid
set supply_layers_top {M8 M9}

# placement
set place_density 0.62
set place_wide_net 200
set payload_flop_distance 15.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set route_adjustment 0.25

# Detailed routing stalled on M2 and M3 in the rows of hold buffers, so global
# routing leaves more of those layers free than of the upper ones.
set route_layer_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.15 M6 0.15 M7 0.15}
# Detailed routing takes more threads than the other stages. Run 12 stopped after
# iteration 3 with violations left in one hot spot, so the router now gets more passes.
set route_threads 12
set route_iterations 12

# finishing
set fill_cells {}
foreach tag $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}

# repair
set hold_buffer BUFx2_ASAP7_75t_L
set slew_margin_pct 10

# The delay cells are barred by the *xp* pattern of the dont-use list. Hold repair may use
# them, because chains of BUFx2 in front of the vertex memory's write-data pins crowded
# that window beyond what the router could clear (run 12).
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set setup_margin_ps 0
# Every hold repair keeps this margin: after the clock tree, at global route and in
# the ECO stage, as the specification's Timing section states.
set hold_margin_ps 10
set fanout_limit 32
