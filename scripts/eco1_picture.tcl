source flow/common.tcl
read_stage 7_final

# release 1.1 cells highlighted on the final layout
set die [ord::get_die_area]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set cells [get_cells eco1_cell_*]
select -type Inst -name eco1_cell_* -highlight 0
save_image -area $die -width 900 $build/eco1_cells.png
puts "picture: [llength $cells] release 1.1 cells highlighted in $build/eco1_cells.png"
exit
