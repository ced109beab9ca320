# Shift-mode hold repair ahead of the timing ECO

# The stages time the func mode only, while sign-off also times shift mode,
# where scan_clk clocks both domains through the clock multiplexers and the
# ports are timed against it. This session reads the shift constraints,
# repairs hold only and legalizes the new buffers. It routes nothing: the
# ECO stage that follows reroutes the nets listed here with its own.

set ::env(FLOW_SDC) [file normalize [file dirname [info script]]/../constraints/iommu_shift.sdc]
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend_clock.tcl
source [file dirname [info script]]/backend_report.tcl
load_stage 8_final
set block [ord::get_db_block]
remove_fillers

# Time each corner on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_1_shift_hold.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/9_1_shift_hold.spef
}
set ::clock_tree_built 1
read_constraints

# Free the scan enable
# With scan_en held at 1, the timer passes no clock through the clock gates,
# so every gated register went untimed here, and the AXI4-Lite inputs into
# the gated cfg registers were left 1.1 ps short of hold (run 012).
free_scan_enable
puts [format "flow: shift mode before repair: hold WNS %.1f ps, TNS %.1f ps; setup WNS %.1f ps" \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::worst_slack -max]]

# Record the cells that stay
# Fixed cells (macros, taps) are left out, so that the locking below does
# not leave them merely placed.
set kept {}
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set kept [$inst getName] [[$inst getMaster] getName]
  } else {
    dict set fixed [$inst getName] 1
  }
}

# Repair hold
# The margin covers the typical corner, which the stages do not load and
# where sign-off found a scan input 3 ps short, and what the ECO stage takes
# from shift-mode hold while it repairs func-mode setup and reroutes: at a
# margin of 5 ps, sign-off found s_axil_awvalid 0.16 ps short of hold at the
# fast corner after the ECO (run 023).
repair_hold 8
puts [format "flow: shift mode after repair: hold WNS %.1f ps, TNS %.1f ps; setup WNS %.1f ps" \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::worst_slack -max]]

# Legalize the new cells only
foreach inst [$block getInsts] {
  if {[dict exists $kept [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $kept [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
check_macros

# List the nets whose pins changed
set touched {}
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $fixed [$inst getName]]} {
    continue
  }
  if {[dict exists $kept [$inst getName]] && [dict get $kept [$inst getName]] eq [[$inst getMaster] getName]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set stream [open $build/9_1_shift_hold.nets w]
puts $stream [join [dict keys $touched] \n]
close $stream
puts "flow: shift-mode hold repair added or changed $added cells on [dict size $touched] nets"
save_stage 9_1_shift_hold
