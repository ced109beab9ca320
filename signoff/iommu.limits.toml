# Autunite-IOMMU limits, from the specification
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Macro power estimates for static drop
[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_128x64 = 1.5
fakeram7_256x32 = 1.2

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Functional port budgets
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "cfg_rst_n"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan shift port budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput and latency on hits
[[goal]]
figure = "bench_hits_per_kcycle"
min = 1000

[[goal]]
figure = "bench_hit_latency_cycles"
max = 6

# Outline at RTL freeze: die 216.864 x 144.720 um from the 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 31390
