set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]

# VIEW
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# The picture is about 600 pixels across, or 1,800 for a block more than three
# times as wide as high, so that the top's strip stays readable.
set pixels [expr {$width > 3 * $height ? 1800.0 : 600.0}]
save_image -resolution [expr {max($width, $height) / $pixels}] $::env(LAYOUT_PNG)
