# Autunite-IOMMU sign-off configuration
include = "signoff/iommu.limits.toml"
design = "design.json"
patience = 4

# core_clk and cfg_clk come from one source, cfg_clk divided by two with aligned rising edges
related_clocks = [["core_clk", "cfg_clk"]]

# The judged layout is the ECO stage's; -D layout=build/flow/8_final judges the
# finished database before it
[vars]
layout = "build/flow/9_eco"

[files]
synth = "build/flow/1_synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

# Reduced M1 to M7 stack, technology first
[platform]
lef = [
  "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
  "build/platform/asap7_m7/lef/fakeram_256x128.lef",
  "build/platform/asap7_m7/lef/fakeram7_256x32.lef",
  "build/platform/asap7_m7/lef/fakeram7_128x64.lef",
]

[[mode]]
name = "func"
sdc = ["constraints/iommu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iommu_shift.sdc"]

# Plain-write models: the kit's models OR a write into the old word, and fakeram7_128x64 has none
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# Bumps, 16 um pads on a staggered lattice, each rail every 50 um in x and y
# One source point on each M7 strap of the rail under a pad, from flow/backend_bumps.tcl
[power]
sources.VDD = [
  ["M7", 15.660, 34.860],
  ["M7", 10.660, 34.860],
  ["M7", 5.660, 34.860],
  ["M7", 65.660, 34.860],
  ["M7", 60.660, 34.860],
  ["M7", 55.660, 34.860],
  ["M7", 115.660, 34.860],
  ["M7", 110.660, 34.860],
  ["M7", 105.660, 34.860],
  ["M7", 165.660, 34.860],
  ["M7", 160.660, 34.860],
  ["M7", 155.660, 34.860],
  ["M7", 210.660, 34.860],
  ["M7", 205.660, 34.860],
  ["M7", 200.660, 34.860],
  ["M7", 15.660, 84.860],
  ["M7", 10.660, 84.860],
  ["M7", 5.660, 84.860],
  ["M7", 65.660, 84.860],
  ["M7", 60.660, 84.860],
  ["M7", 55.660, 84.860],
  ["M7", 115.660, 84.860],
  ["M7", 110.660, 84.860],
  ["M7", 105.660, 84.860],
  ["M7", 165.660, 84.860],
  ["M7", 160.660, 84.860],
  ["M7", 155.660, 84.860],
  ["M7", 210.660, 84.860],
  ["M7", 205.660, 84.860],
  ["M7", 200.660, 84.860],
  ["M7", 15.660, 134.860],
  ["M7", 10.660, 134.860],
  ["M7", 5.660, 134.860],
  ["M7", 65.660, 134.860],
  ["M7", 60.660, 134.860],
  ["M7", 55.660, 134.860],
  ["M7", 115.660, 134.860],
  ["M7", 110.660, 134.860],
  ["M7", 105.660, 134.860],
  ["M7", 165.660, 134.860],
  ["M7", 160.660, 134.860],
  ["M7", 155.660, 134.860],
  ["M7", 210.660, 134.860],
  ["M7", 205.660, 134.860],
  ["M7", 200.660, 134.860],
]
sources.VSS = [
  ["M7", 38.160, 9.860],
  ["M7", 33.160, 9.860],
  ["M7", 28.160, 9.860],
  ["M7", 88.160, 9.860],
  ["M7", 83.160, 9.860],
  ["M7", 78.160, 9.860],
  ["M7", 138.160, 9.860],
  ["M7", 133.160, 9.860],
  ["M7", 128.160, 9.860],
  ["M7", 188.160, 9.860],
  ["M7", 183.160, 9.860],
  ["M7", 178.160, 9.860],
  ["M7", 38.160, 59.860],
  ["M7", 33.160, 59.860],
  ["M7", 28.160, 59.860],
  ["M7", 88.160, 59.860],
  ["M7", 83.160, 59.860],
  ["M7", 78.160, 59.860],
  ["M7", 138.160, 59.860],
  ["M7", 133.160, 59.860],
  ["M7", 128.160, 59.860],
  ["M7", 188.160, 59.860],
  ["M7", 183.160, 59.860],
  ["M7", 178.160, 59.860],
  ["M7", 38.160, 109.860],
  ["M7", 33.160, 109.860],
  ["M7", 28.160, 109.860],
  ["M7", 88.160, 109.860],
  ["M7", 83.160, 109.860],
  ["M7", 78.160, 109.860],
  ["M7", 138.160, 109.860],
  ["M7", 133.160, 109.860],
  ["M7", 128.160, 109.860],
  ["M7", 188.160, 109.860],
  ["M7", 183.160, 109.860],
  ["M7", 178.160, 109.860],
]
