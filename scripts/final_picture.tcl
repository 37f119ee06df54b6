# Picture of a final layout for runs/: the routed database with the supply nets hidden.
#   FINAL_PICTURE_DB=build/meshlet_binner/7_final.odb FINAL_PICTURE=runs/route_runN.png \
#   QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/final_picture.tcl
foreach name {FINAL_PICTURE_DB FINAL_PICTURE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "final picture: FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(FINAL_PICTURE_DB)]} {
  puts "final picture: FAIL no database at $::env(FINAL_PICTURE_DB)"
  exit 1
}
read_db $::env(FINAL_PICTURE_DB)
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area [ord::get_die_area] -width 900 $::env(FINAL_PICTURE)
if {![file exists $::env(FINAL_PICTURE)]} {
  puts "final picture: FAIL no image written"
  exit 1
}
puts "final picture: $::env(FINAL_PICTURE)"
exit
