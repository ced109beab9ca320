# Autunite-IOMMU functional mode

# Clocks
create_clock -name core_clk -period 1000 -waveform {0 500} [get_ports core_clk]

# cfg_clk is core_clk divided by two outside the block, with rising edges aligned. It is
# defined as a primary clock on its own port, and paths to and from core_clk are timed as
# ordinary synchronous paths.
create_clock -name cfg_clk -period 2000 -waveform {0 1000} [get_ports cfg_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold test_mode at 0 so that both clock multiplexers pass the functional clocks and scan_clk
# reaches no register.
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en at 0 so that the flip-flops capture functional data and the clock gates obey
# their functional enables. The scan inputs (SI) keep their setup and hold checks, so shift
# paths are still repaired for hold in this mode.
set_case_analysis 0 [get_ports scan_en]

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
# at_mean_arrival returns -clock before the tree. After it, it adds the register nearest the
# mean clock arrival as -reference_pin, so every budget counts from that arrival.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Request and response
set request_inputs [get_ports \
  {req_valid req_addr[*] req_rid[*] req_tag[*] req_len[*] req_write rsp_ready}]
set request_outputs [get_ports {req_ready rsp_valid rsp_addr[*] rsp_tag[*] rsp_status[*]}]
set_input_delay {*}$core_outside -max 400 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max 400 $request_outputs
set_output_delay {*}$core_outside -min 0 $request_outputs

# AXI4 read manager
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core_outside -max 450 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 450 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# AXI4-Lite and its reset
set lite_inputs [get_ports -filter "direction == input" {s_axil_* cfg_rst_n}]
set lite_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$cfg_outside -max 1000 $lite_inputs
set_input_delay {*}$cfg_outside -min 0 $lite_inputs
set_output_delay {*}$cfg_outside -max 1000 $lite_outputs
set_output_delay {*}$cfg_outside -min 0 $lite_outputs

# Core reset, test and scan
# scan_clk drives only the multiplexer inputs that test_mode blocks here. Its input delay keeps
# check_setup complete and times nothing.
set test_inputs [get_ports {core_rst_n test_mode scan_en scan_in[*] scan_clk}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 400 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 400 $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs
