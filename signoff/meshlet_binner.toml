include = "signoff/meshlet_binner.limits.toml"
design = "design.json"

[vars]
build = "build/meshlet_binner"

[files]
synth = "$build/1_synth.v"
odb = "$build/7_final.odb"
gds = "$build/7_final.gds"

# Supply bumps, assumed at 43.2 um across and 50 um up for each rail and staggered
# between the rails, on the M9 straps. The chip's bump plan is not known yet.
[power]
mode = "func"
sources.VDD = [["M9", 29.88, 25.00], ["M9", 73.08, 25.00], ["M9", 116.28, 25.00], ["M9", 159.48, 25.00], ["M9", 29.88, 75.00], ["M9", 73.08, 75.00], ["M9", 116.28, 75.00], ["M9", 159.48, 75.00], ["M9", 29.88, 125.00], ["M9", 73.08, 125.00], ["M9", 116.28, 125.00], ["M9", 159.48, 125.00]]
sources.VSS = [["M9", 5.08, 50.00], ["M9", 48.28, 50.00], ["M9", 91.48, 50.00], ["M9", 134.68, 50.00], ["M9", 177.88, 50.00], ["M9", 5.08, 100.00], ["M9", 48.28, 100.00], ["M9", 91.48, 100.00], ["M9", 134.68, 100.00], ["M9", 177.88, 100.00]]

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

[[allow]]
what = "constant_output"
names = ["survivor_data[29]", "survivor_data[30]", "survivor_data[31]"]
reason = "bits 31 to 29 of the survivor beat are zero by the packet format"

[[allow]]
what = "unread_input"
names = ["record_data[196]", "record_data[197]", "record_data[198]", "record_data[199]", "record_data[200]", "record_data[201]", "record_data[202]", "record_data[203]", "record_data[204]", "record_data[205]", "record_data[206]", "record_data[207]", "record_data[208]", "record_data[209]", "record_data[210]", "record_data[211]", "record_data[212]", "record_data[213]", "record_data[214]", "record_data[215]", "record_data[216]", "record_data[217]", "record_data[218]", "record_data[219]", "record_data[220]", "record_data[221]", "record_data[222]", "record_data[223]", "record_data[224]", "record_data[225]", "record_data[226]", "record_data[227]", "record_data[228]", "record_data[229]", "record_data[230]", "record_data[231]", "record_data[232]", "record_data[233]", "record_data[234]", "record_data[235]", "record_data[236]", "record_data[237]", "record_data[238]", "record_data[239]", "record_data[243]", "record_data[244]", "record_data[245]", "record_data[246]", "record_data[247]"]
reason = "no packet type uses record bits 239 to 196 and 247 to 243, which the packet format ignores"
