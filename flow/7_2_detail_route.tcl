# Detailed routing

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend_clock.tcl
source [file dirname [info script]]/backend_report.tcl
load_stage 7_1_global_route

# Route
# The iteration limit stops a run that no longer converges. Its markers
# are then in the report and the stage fails below.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -droute_end_iter 40 \
  -output_drc $reports/7_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# Check antennas
# The technology has no antenna rules and the kit no diode, so anything
# found here stops the stage.
set antennas [check_antennas -report_file $reports/7_2_antennas.rpt]
if {$antennas > 0} {
  error "flow: check_antennas found $antennas violations"
}

# Stop on open nets
set markers [drt::detailed_route_num_drvs]
puts "flow: 7_2_route has $markers router markers"
if {![design_is_routed]} {
  error "flow: some nets are not routed"
}
save_stage 7_2_route

# Time each corner on extracted wires
# Extraction drops the router's patches, so it runs after the stage is
# saved. Its result annotates only one corner until the SPEF is read for
# each, which once showed the core tree 90 ps faster than it is.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_2_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_2_route.spef
}
set ::clock_tree_built 1
read_constraints
report_clock_tree 7_2_route
report_routed_stage 7_2_route

# Leave the markers to the ECO stage
# The ECO stage routes again after its repair and fails on any marker that
# is still there.
if {$markers > 0} {
  puts "flow: detailed routing left $markers markers, see $reports/7_2_route_drc.rpt"
}
