# Placement picture of a database for the README and run records
# Environment: ODB (database), PNG (output file); run with openroad -gui, QT_QPA_PLATFORM=offscreen
read_db $::env(ODB)
set box [[ord::get_db_block] getBBox]
set width [ord::dbu_to_microns [$box getDX]]
set height [ord::dbu_to_microns [$box getDY]]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Layers/*" visible true
save_image -area [list 0 0 $width $height] -resolution [expr { $width / 640.0 }] $::env(PNG)
