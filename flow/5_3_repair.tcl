# Placement repair

source [file dirname [info script]]/common.tcl
load_stage 5_2_scan_chains
check_constraints
estimate_parasitics -placement

# Buffer the ports
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout
repair_design

# Repair setup at the slow corner
repair_timing -setup -skip_last_gasp -max_passes 10

global_connect
check_supply_pins
save_stage 5_3_repair
