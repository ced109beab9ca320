# Autunite-IOMMU scan shift mode

# Clocks
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports scan_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold test_mode at 1 so that both clock multiplexers pass scan_clk to the core and cfg trees,
# and core_clk and cfg_clk reach no register.
set_case_analysis 1 [get_ports test_mode]

# Hold scan_en at 1 so that every flip-flop loads its scan input and every clock gate is open.
# OpenSTA then passes no rising edge through the clock gates, so the registers behind them are
# untimed in OpenROAD. Sign-off times them with this file as it stands.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM macros by 10 % because their Liberty views are typical only.
set sram_cells [get_lib_cells -quiet */fakeram*]
if {[llength $sram_cells] == 0} {
  error "no fakeram Liberty cell is loaded, so the SRAM derate cannot be set"
}
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drivers and loads
if {[llength [get_lib_cells -quiet */BUFx2_ASAP7_75t_R]] == 0} {
  error "BUFx2_ASAP7_75t_R is not loaded: read the RVT Liberty files"
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Scan chains
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$scan_outside -max 2000 $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_output_delay {*}$scan_outside -max 2000 $scan_outputs
set_output_delay {*}$scan_outside -min 0 $scan_outputs

# Functional, reset and mode ports
# Time them against scan_clk as well, because scan_clk clocks every register behind them.
# core_clk and cfg_clk drive only the multiplexer inputs that test_mode blocks here. Their input
# delay keeps check_setup complete and times nothing.
set other_inputs [get_ports -filter "direction == input" \
  {req_* rsp_* m_axi_* s_axil_* core_rst_n cfg_rst_n test_mode scan_en core_clk cfg_clk}]
set other_outputs [get_ports -filter "direction == output" {req_* rsp_* m_axi_* s_axil_*}]
set_input_delay {*}$scan_outside -max 2000 $other_inputs
set_input_delay {*}$scan_outside -min 0 $other_inputs
set_output_delay {*}$scan_outside -max 2000 $other_outputs
set_output_delay {*}$scan_outside -min 0 $other_outputs
