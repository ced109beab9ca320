# Routed stage figures

# Report timing, cells and flavours on the parasitics already loaded
# Unlike report_stage, this keeps the routed parasitics, and it writes the
# metrics file of the stage.
proc report_routed_stage {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set setup_wns [sta::worst_slack -max]
  set setup_tns [sta::total_negative_slack -max]
  set hold_wns [sta::worst_slack -min]
  set hold_tns [sta::total_negative_slack -min]
  set counts [dict create LVT 0 RVT 0 SLVT 0]
  set cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr counts [string map {SL SLVT L LVT R RVT} $flavour]
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set slvt_share [expr {100.0 * [dict get $counts SLVT] / $cells}]
  puts [format "flow: %s setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps, TNS %.1f ps (fast)" \
    $name $setup_wns $setup_tns $hold_wns $hold_tns]
  puts [format "flow: %s %d cells, %.1f um2; LVT %d, RVT %d, SLVT %d (SLVT %.1f%%, limit 25%%)" \
    $name $cells $cell_area [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] $slvt_share]
  set stream [open $::reports/$name.metrics w]
  puts $stream [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f\nhold_tns_ps %.1f\ncells %d\ncell_area_um2 %.1f\nslvt_pct %.1f" \
    $setup_wns $setup_tns $hold_wns $hold_tns $cells $cell_area $slvt_share]
  close $stream
  report_checks -path_delay max -group_path_count 5 -scenes slow -fields {slew cap fanout} -digits 1 \
    > $::reports/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -scenes fast -fields {slew cap fanout} -digits 1 \
    > $::reports/${name}_hold.rpt
  if {$slvt_share > 25.0} {
    error "flow: SLVT cells are over a quarter of the cells"
  }
}
