# Placed layout picture

set database $::env(FLOW_IMAGE_DB)
set image $::env(FLOW_IMAGE)
puts "flow: drawing $database"
read_db $database

# Show cells and macros without the power grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# Mark the spare cells
set spares [select -type Inst -name spare_* -highlight 1]
puts "flow: marked $spares spare cells"

# Save the die at 0.25 um a pixel
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -resolution 0.25 $image
puts "flow: wrote $image"
exit
