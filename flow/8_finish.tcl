# Finish

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend_clock.tcl
source [file dirname [info script]]/backend_report.tcl
load_stage 7_2_route
set block [ord::get_db_block]

# Fill every row
# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires. The placer matches each gap to the flavour of its
# neighbours, so all three flavours are offered. The taps stay.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supply_pins

# Count the cells by kind
set counts [dict create taps 0 fillers 0 macros 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match TAPCELL* [$master getName]]} {
    dict incr counts taps
  } elseif {[lsearch -exact $fillers [$master getName]] >= 0} {
    dict incr counts fillers
  } else {
    dict incr counts other
  }
}
puts "flow: 8_final [dict get $counts other] cells, [dict get $counts taps] taps,\
 [dict get $counts fillers] fillers, [dict get $counts macros] macros"

# Write the final views
save_stage 8_final
write_def $build/8_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/8_final.v
puts "flow: wrote $build/8_final.def and $build/8_final.v"

# Time each corner on its own extracted wires
# The SPEF is read once for each corner, since a single read would leave
# the fast corner's hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/8_final.spef
}
set ::clock_tree_built 1
read_constraints
report_clock_tree 8_final
report_routed_stage 8_final
