# deliberate test bug: the buffers are taken out of a database, so that cull-pipeline
# registers drive their loads directly as before cloning; the fanout check must
# refuse it.
source flow/meshlet_binner/setup.tcl
set source [expr {[info exists ::env(FAULT_IN)] ? $::env(FAULT_IN) : "build/meshlet_binner/7_final.odb"}]
set target [expr {[info exists ::env(FAULT_OUT)] ? $::env(FAULT_OUT) : $source}]
read_db $source
foreach lib [corner_libs SS] {
  read_liberty $lib
}
remove_buffers
write_db $target
