# Autunite-IOMMU sign-off configuration
include = "signoff/iommu.limits.toml"
design = "design.json"
patience = 4

# core_clk and cfg_clk come from one source, cfg_clk divided by two with aligned rising edges
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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
