# Invalidate-all ECO: shift-mode timing of the new scan connections

set ::env(FLOW_SDC) [file normalize $::env(FLOW_SCRIPTS)/../constraints/iommu_shift.sdc]
source $::env(FLOW_SCRIPTS)/common.tcl
puts "eco: reading $build/10_eco.odb"
read_db $build/10_eco.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build/10_eco.spef
}
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
unset_case_analysis [get_ports scan_en]

# Time the shift paths into and out of the added flops
# Hold is judged with the 8 ps margin that the release 1.1 repair kept.
set margin 8.0
set worst_hold 1e9
set worst_setup 1e9
set pins {}
set stream [open $::env(ECO_PATCH)]
foreach line [split [read $stream] \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "cell" && [string match SDFH* [lindex $words 2]]} {
    lappend pins [lindex $words 1]/SI
  } elseif {[lindex $words 0] eq "rewire" && [lindex $words 2] eq "SI"} {
    lappend pins [string map {[ \\[ ] \\]} [lindex $words 1]]/SI
  }
}
close $stream
foreach name $pins {
  set pin [get_pins $name]
  set hold [get_property [lindex [find_timing_paths -path_delay min -to $pin -scenes fast] 0] slack]
  set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin -scenes slow] 0] slack]
  puts [format "eco: shift mode %s hold %.1f ps (fast), setup %.1f ps (slow)" $name $hold $setup]
  set worst_hold [expr {min($worst_hold, $hold)}]
  set worst_setup [expr {min($worst_setup, $setup)}]
}
report_checks -path_delay min -to [get_pins $pins] -group_path_count 4 -scenes fast -digits 1 \
  > $reports/10_eco_shift_hold.rpt
puts [format "eco: shift mode through the new scan connections: hold %.1f ps, setup %.1f ps" $worst_hold $worst_setup]
if {$worst_hold < $margin || $worst_setup < 0} {
  error "eco: a new scan connection misses shift-mode timing (hold margin $margin ps)"
}
