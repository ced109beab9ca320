# Invalidate-all ECO: timing, swaps and views of the database

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/backend_clock.tcl
source $::env(FLOW_SCRIPTS)/backend_report.tcl
set swaps_file $::env(ECO_SWAPS)
puts "eco: reading $build/eco_routed.odb"
read_db $build/eco_routed.odb
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set block [ord::get_db_block]

# Time both corners on the separate extraction
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_routed.spef
}

# Swap the flavour of the cells that the reports name
# A swap keeps the footprint, so no wire moves.
set stream [open $swaps_file]
foreach line [split [read $stream] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: cannot swap $name to $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "eco: $master_name has another footprint than [$old getName]"
  }
  $inst swapMaster $master
  puts "eco: swapped $name from [$old getName] to $master_name"
}
close $stream

# Report the clock tree and the whole design
report_clock_tree 10_eco
report_routed_stage 10_eco

# Report the clock pins of the added flops
# The typical corner is checked by the clock check of the stage.
foreach cell [get_cells -quiet {u_inval.match_all*}] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  puts [format "eco: %s clock pin slew %.1f ps, worst of slow and fast, on %s" [get_full_name $pin] \
    [get_property $pin slew_max] [get_full_name [get_nets -of_objects $pin]]]
}

# Report the paths through the patch
set patch_cells [get_cells -quiet {eco_* u_inval.match_all*}]
set through [get_pins -of_objects $patch_cells -filter "direction == output"]
report_checks -path_delay max -through $through -group_path_count 10 -scenes slow -fields {slew cap} -digits 1 \
  > $reports/10_eco_patch_setup.rpt
report_checks -path_delay min -through $through -group_path_count 10 -scenes fast -fields {slew cap} -digits 1 \
  > $reports/10_eco_patch_hold.rpt
foreach {kind scene} {max slow min fast} {
  set worst 1e9
  foreach pin $through {
    set path [lindex [find_timing_paths -path_delay $kind -through $pin -scenes $scene] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  puts [format "eco: worst %s slack through the patch %.1f ps (%s)" $kind $worst $scene]
}

# Write the database and its netlist
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
save_stage 10_eco
write_def $build/10_eco.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/10_eco.v
puts "eco: wrote $build/10_eco.def and $build/10_eco.v"
