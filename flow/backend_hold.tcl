# Hold repair of the closing stages

# Repair hold with the kit's delay cells
# The stages keep cells weaker than x1 out of repair (common.tcl), which
# also bars the HB delay cells, so every hold repair built its delays from
# BUFx2 buffers: 1,013 of them in the shift-mode stage of run 024, whose
# block came out 10.9% over its planned size. The closing stages free the
# delay cells for their hold repair alone and bar them again after it, so
# that no setup or slew repair picks them. The clock and routing stages keep
# BUFx2: with the delay cells there, the clock stage's setup repair went
# from -50.8 ps to -50.4 ps with 1,770 failing endpoints (a trial build from
# run 023's placement), where run 024 had reached +1.7 ps.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  if {[llength $delay_cells] == 0} {
    error "flow: the libraries hold no HB delay cells"
  }
  unset_dont_use $delay_cells
  set before [llength [[ord::get_db_block] getInsts]]
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
  set delays 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match HB*xp67_ASAP7_75t_* [[$inst getMaster] getName]]} {
      incr delays
    }
  }
  puts "flow: hold repair at $margin ps added [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells, $delays delay cells in the block"
}
