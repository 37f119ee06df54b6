source flow/meshlet_binner/setup.tcl
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/meshlet_binner"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/7_final.odb"}]
set hold_cells_max 1000

if {![file exists $database]} {
  puts "hold cells: FAIL no database at $database"
  exit 1
}
read_db $database

# A hold cell is any cell of a delay master that hold repair may use, and any cell that
# hold repair inserted (named holdN), since the ECO stage's setup repair resizes some
# of those to plain buffers and keeps their names.
set cells 0
set by_master {}
set buffers 0
set unnamed_delay 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match CORE* [[$inst getMaster] getType]]} continue
  incr cells
  set delay 0
  foreach pattern $hold_delay_cells {
    if {[string match $pattern $master]} {
      set delay 1
    }
  }
  set repaired [regexp {^hold[0-9]+$} [$inst getName]]
  if {!$delay && !$repaired} continue
  dict incr by_master $master
  if {!$delay} {
    incr buffers
  }
  if {!$repaired} {
    incr unnamed_delay
  }
}
if {$cells == 0} {
  puts "hold cells: FAIL no standard cells in $database"
  exit 1
}

set count [tcl::mathop::+ 0 {*}[dict values $by_master]]
foreach {master number} [lsort -stride 2 -index 1 -integer -decreasing $by_master] {
  puts [format "hold cells: %6d %s" $number $master]
}
puts "hold cells: $buffers of them resized from a delay cell or inserted as a buffer, $unnamed_delay of a delay master without a hold repair name"
if {$count > $hold_cells_max} {
  puts "hold cells: FAIL $count hold cells in $database, above $hold_cells_max"
  exit 1
}
puts "hold cells: PASS $count hold cells in $database (limit $hold_cells_max)"
