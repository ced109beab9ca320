# Detailed placement

source [file dirname [info script]]/common.tcl
load_stage 5_3_repair
free_scan_enable
set block [ord::get_db_block]

# Lift the channel density limits
# The detailed placer takes every placement blockage as hard, and the
# channel limits exist only to steer global placement.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Legalize
detailed_placement
optimize_mirroring

# Fix the spares where they stand
# dont_touch does not stop the later legalizations from moving a placed
# cell, so every spare is set FIRM here, and this place is the reference
# of the spare check.
set dbu [$block getDbUnitsPerMicron]
set stream [open $build/spares_firm.txt w]
puts $stream "# Spare cells as legalized and set FIRM, written by flow/5_4_detail_place.tcl"
puts $stream "# instance master group x_um y_um orient"
set firm 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_spare $name]} {
    continue
  }
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts $stream [format "%s %s %d %.3f %.3f %s" $name [[$inst getMaster] getName] \
    [lindex [dict get $::spare_cells $name] 1] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
  incr firm
}
close $stream
puts "flow: set $firm spare cells FIRM, listed in $build/spares_firm.txt"
check_placement -verbose
check_macros
global_connect
check_supply_pins
check_constraints

# Count cells by kind and flavour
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
    dict incr counts [string map {SL SLVT L LVT R RVT} $flavour]
  }
}
set cells [expr {[llength [$block getInsts]] - [dict get $counts macros]}]
puts "flow: $cells standard cells, [dict size $::spare_cells] of them spares"
puts "flow: [dict get $counts macros] macros, [dict get $counts taps] taps,\
 [dict get $counts flops] scan flops, [dict get $counts buffers] buffers"
set slvt_share [expr {100.0 * [dict get $counts SLVT] / $cells}]
puts [format "flow: LVT %d, RVT %d, SLVT %d cells (SLVT %.1f%%, limit 25%%)" \
  [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] $slvt_share]
if {$slvt_share > 25.0} {
  error "flow: SLVT cells are over a quarter of the cells"
}

# Report timing at the slow corner
report_stage 5_place
report_checks -path_delay max -group_path_count 10 -scenes slow -fields {slew cap fanout} \
  -digits 1 > $reports/5_place_paths.rpt
report_checks -path_delay max -scenes slow -digits 1

save_stage 5_place
