read_db $::env(PICTURE_DB)

# the routed clock nets over the cells; signal and supply wires hidden
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set width [expr {round(780.0 * [$die dx] / max([$die dx], [$die dy]))}]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width $width $::env(PICTURE)
exit
