# Global placement

source [file dirname [info script]]/common.tcl
load_stage 4_pdn
check_constraints

# Place for timing
# The density is set a little above the cell utilization of the free area,
# so logic stays close to its pins and macros rather than spreading evenly.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set free_area [expr {$free_area - $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set density [expr {min(0.90, $cell_area / $free_area + 0.15)}]
puts [format "flow: cells fill %.1f%% of the free area, placement density %.2f" \
  [expr {100.0 * $cell_area / $free_area}] $density]
global_placement -timing_driven -density $density

check_macros
report_stage 5_1_global_place
save_stage 5_1_global_place
