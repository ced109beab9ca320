# Detailed placement

source [file dirname [info script]]/common.tcl
load_stage 5_3_repair
set block [ord::get_db_block]

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supply_pins
check_constraints

# Report the placed design
estimate_parasitics -placement
report_design_area
set counts [dict create taps 0 flops 0 buffers 0 macros 0 LVT 0 RVT 0 SLVT 0]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  switch -glob $name {
    TAPCELL* {dict incr counts taps}
    SDF* {dict incr counts flops}
    BUF* - HB* {dict incr counts buffers}
  }
  if {[[$inst getMaster] isBlock]} {
    dict incr counts macros
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr counts [string map {L LVT R RVT SL SLVT} $flavour]
  }
}
set total [llength [$block getInsts]]
set cells [expr {$total - [dict get $counts macros]}]
puts "flow: $total instances: [dict get $counts macros] macros, [dict get $counts taps] taps,\
 [dict get $counts flops] scan flops, [dict get $counts buffers] buffers"
puts [format "flow: flavours LVT %d, RVT %d, SLVT %d (%.1f%% of cells, limit 25%%)" \
  [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] \
  [expr {100.0 * [dict get $counts SLVT] / $cells}]]
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -corner slow -fields {slew cap fanout} \
  -digits 1 > $reports/5_place_paths.rpt
report_checks -path_delay max -corner slow -digits 1

save_stage 5_place
