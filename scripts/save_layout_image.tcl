# Layout picture of a database

read_db $::env(IMAGE_DB)
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Show cells, macros and pins over a faint grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 1600 -area $area $::env(IMAGE_FILE)
puts "save_layout_image: $::env(IMAGE_FILE)"
exit
