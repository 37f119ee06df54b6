# deliberate test bug: the vertex memory is turned upside down (MX) in the placed
# database, which the floorplan check must refuse.
set database build/meshlet_binner/4_place.odb
read_db $database
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getName] eq "u_vertex_ram.u_macro"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
  }
}
write_db $database
