# Global routing

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend_clock.tcl
source [file dirname [info script]]/backend_report.tcl
load_stage 6_cts

# Keep every net at or below M7
# Clocks stay on M4 and above, where the tree was estimated.
set_routing_layers -signal M2-M7 -clock M4-M7

# Derate the layers from the congestion map
# A trial with the platform's flat 0.25 ended without overflow only after
# extra rip-up iterations. Its map showed M2 as the loaded layer, at 78% of
# its gcell capacity over the south band and 85% in the patch under the
# descriptor and routing tables, where the lookup and replacement logic
# sits. M4 and M6 had room (53% and 45%), and M5 and M7 were nearly idle.
# M2 therefore keeps half its tracks for pin access and its horizontal
# demand moves up to M4 and M6, which are derated least. The macro channels
# were at about 50% on every layer.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

# Route
pin_access
global_route -congestion_report_file $reports/7_1_congestion.rpt -verbose

# Time with the routed wires and the built tree
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints
estimate_parasitics -global_routing
report_routed_stage 7_1_before_repair

# Repair on the routed parasitics
# Only the nets of changed cells are routed again. The 10 ps setup margin
# covers the detailed route and its extraction, which took 5.3 ps from the
# global route's estimate in run 012.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -skip_last_gasp -max_passes 5
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_1_congestion_repair.rpt
estimate_parasitics -global_routing

# Check antennas
# The technology has no antenna rules, so this must find nothing.
check_antennas -report_file $reports/7_1_antennas.rpt

check_placement -verbose
global_connect
check_supply_pins
check_constraints
report_clock_tree 7_1_global_route
report_routed_stage 7_1_global_route
save_stage 7_1_global_route
