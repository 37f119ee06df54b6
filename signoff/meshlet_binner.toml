include = "signoff/meshlet_binner.limits.toml"
design = "design.json"

[vars]
build = "build/meshlet_binner"

[files]
synth = "$build/1_synth.v"
odb = "$build/7_final.odb"
gds = "$build/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

[[fault]]
name = "turned_macro"
build = "openroad -no_init -no_splash -exit tests/faults/turned_macro.tcl"
command = "make check-floorplan"
says = "FAIL  u_vertex_ram.u_macro is upright (MX)"
needs = ["build/meshlet_binner/4_place.odb"]

[[fault]]
patch = "tests/faults/slot_reservation.patch"
fails = "bench"

[[fault]]
name = "crossed_scan_link"
build = "python3 tests/faults/crossed_scan_link.py"
command = "make scan-shift"
says = "scan shift: FAIL"
needs = ["build/meshlet_binner/7_final.v"]

[[fault]]
name = "unbuffered_cull_fanout"
build = "openroad -no_init -no_splash -exit tests/faults/unbuffered_cull_fanout.tcl"
command = "make fanout-slvt"
says = "fanout: FAIL"
needs = ["build/meshlet_binner/7_final.odb"]

[[fault]]
name = "slvt_swap"
build = "openroad -no_init -no_splash -exit tests/faults/slvt_swap.tcl"
command = "make fanout-slvt"
says = "slvt: FAIL"
needs = ["build/meshlet_binner/7_final.odb"]

[[fault]]
name = "unreset_error_flag"
patch = "tests/faults/unreset_error_flag.patch"
command = "make reset-x"
says = "reset x: FAIL"
