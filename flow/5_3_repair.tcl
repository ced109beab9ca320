# Placement repair

source [file dirname [info script]]/common.tcl
load_stage 5_2_scan_chains
free_scan_enable
check_constraints
estimate_parasitics -placement

# Buffer the ports
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout
repair_design

# Repair setup at the slow corner
# A 10 ps margin covers what legalization takes back.
repair_timing -setup -setup_margin 10 -max_passes 30

global_connect
check_supply_pins
report_stage 5_3_repair
save_stage 5_3_repair
