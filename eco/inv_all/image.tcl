# Pictures of the invalidate-all ECO

set database $::env(ECO_IMAGE_DB)
set lists $::env(ECO_LISTS)
set prefix $::env(ECO_IMAGE)
puts "eco: drawing $database"
read_db $database

# Read a list of names
proc read_names {path} {
  set stream [open $path]
  set names {}
  foreach line [split [read $stream] \n] {
    if {[string trim $line] ne ""} {
      lappend names [lindex [split [string trim $line]] 0]
    }
  }
  close $stream
  return $names
}

# Show cells and signal wires without the power grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# Save the whole die at 0.25 um a pixel
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -resolution 0.25 ${prefix}_die.png

# Highlight the new cells and the routed nets
set x1 1e9
set y1 1e9
set x2 -1e9
set y2 -1e9
foreach name [read_names $lists/eco_new_cells.txt] {
  gui::highlight_inst $name 0
  set box [[$block findInst $name] getBBox]
  set x1 [expr {min($x1, [$box xMin])}]
  set y1 [expr {min($y1, [$box yMin])}]
  set x2 [expr {max($x2, [$box xMax])}]
  set y2 [expr {max($y2, [$box yMax])}]
}
foreach name [read_names $lists/eco_routed_nets.txt] {
  gui::highlight_net $name 1
}

# Save the changed area with 5 um around it, with only the routed nets drawn
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Nets/Reset" visible false
gui::set_display_controls "Nets/Scan" visible false
set margin [expr {5.0 * $dbu}]
set area [list [expr {($x1 - $margin) / $dbu}] [expr {($y1 - $margin) / $dbu}] \
  [expr {($x2 + $margin) / $dbu}] [expr {($y2 + $margin) / $dbu}]]
puts "eco: changed area $area"
save_image -area $area -resolution 0.05 ${prefix}_area.png
puts "eco: wrote ${prefix}_die.png and ${prefix}_area.png"
exit
