# Autunite-IOMMU release 1.2 sign-off configuration: invalidate all, made as
# a functional ECO on the routed database of release 1.1
include = ["signoff/iommu.limits.toml", "eco/inv_all/frozen.toml"]
name = "iommu_inv_all"
design = "build/eco/inv_all/src/design.json"
patience = 4

# core_clk and cfg_clk come from one source, cfg_clk divided by two with aligned rising edges
related_clocks = [["core_clk", "cfg_clk"]]

# The patched RTL synthesized with the release 1.1 script, and the ECO database
[files]
synth = "build/eco/inv_all/1_synth.v"
odb = "build/eco/inv_all/10_eco.odb"
gds = "build/eco/inv_all/10_eco.gds"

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

# Fixed read attributes (Autunite-IOMMU interface, AXI4 read manager port):
# one 32-byte INCR beat at a 32-byte aligned address, normal non-cacheable
# bufferable data, non-secure and unprivileged. ARID[4] is 0 because
# MISS_CONTEXTS = 16 numbers the reads 0 to 15.
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
         "m_axi_arid[4]", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arlock",
         "m_axi_arcache", "m_axi_arprot", "m_axi_arqos", "m_axi_arregion"]
reason = "AXI4 read attributes that the interface fixes, and the unused top ARID bit at 16 contexts"

# Inputs that the interface ignores: the reserved bits [11:2] and [63:52] of
# each of the four 64-bit TCE lanes of a read beat, RLAST (one beat, not
# checked), RRESP[0] (SLVERR and DECERR both end the walk, EXOKAY is OKAY),
# and the AXI4-Lite protection bits and byte-offset address bits.
[[allow]]
what = "unread_input"
names = ["m_axi_rdata[2]", "m_axi_rdata[3]", "m_axi_rdata[4]", "m_axi_rdata[5]", "m_axi_rdata[6]",
         "m_axi_rdata[7]", "m_axi_rdata[8]", "m_axi_rdata[9]", "m_axi_rdata[10]", "m_axi_rdata[11]",
         "m_axi_rdata[52]", "m_axi_rdata[53]", "m_axi_rdata[54]", "m_axi_rdata[55]", "m_axi_rdata[56]",
         "m_axi_rdata[57]", "m_axi_rdata[58]", "m_axi_rdata[59]", "m_axi_rdata[60]", "m_axi_rdata[61]",
         "m_axi_rdata[62]", "m_axi_rdata[63]",
         "m_axi_rdata[66]", "m_axi_rdata[67]", "m_axi_rdata[68]", "m_axi_rdata[69]", "m_axi_rdata[70]",
         "m_axi_rdata[71]", "m_axi_rdata[72]", "m_axi_rdata[73]", "m_axi_rdata[74]", "m_axi_rdata[75]",
         "m_axi_rdata[116]", "m_axi_rdata[117]", "m_axi_rdata[118]", "m_axi_rdata[119]", "m_axi_rdata[120]",
         "m_axi_rdata[121]", "m_axi_rdata[122]", "m_axi_rdata[123]", "m_axi_rdata[124]", "m_axi_rdata[125]",
         "m_axi_rdata[126]", "m_axi_rdata[127]",
         "m_axi_rdata[130]", "m_axi_rdata[131]", "m_axi_rdata[132]", "m_axi_rdata[133]", "m_axi_rdata[134]",
         "m_axi_rdata[135]", "m_axi_rdata[136]", "m_axi_rdata[137]", "m_axi_rdata[138]", "m_axi_rdata[139]",
         "m_axi_rdata[180]", "m_axi_rdata[181]", "m_axi_rdata[182]", "m_axi_rdata[183]", "m_axi_rdata[184]",
         "m_axi_rdata[185]", "m_axi_rdata[186]", "m_axi_rdata[187]", "m_axi_rdata[188]", "m_axi_rdata[189]",
         "m_axi_rdata[190]", "m_axi_rdata[191]",
         "m_axi_rdata[194]", "m_axi_rdata[195]", "m_axi_rdata[196]", "m_axi_rdata[197]", "m_axi_rdata[198]",
         "m_axi_rdata[199]", "m_axi_rdata[200]", "m_axi_rdata[201]", "m_axi_rdata[202]", "m_axi_rdata[203]",
         "m_axi_rdata[244]", "m_axi_rdata[245]", "m_axi_rdata[246]", "m_axi_rdata[247]", "m_axi_rdata[248]",
         "m_axi_rdata[249]", "m_axi_rdata[250]", "m_axi_rdata[251]", "m_axi_rdata[252]", "m_axi_rdata[253]",
         "m_axi_rdata[254]", "m_axi_rdata[255]",
         "m_axi_rlast", "m_axi_rresp[0]",
         "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
         "s_axil_arprot", "s_axil_awprot"]
reason = "reserved TCE bits, RLAST, RRESP[0], and the AXI4-Lite protection and byte-offset bits, which the interface ignores"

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
  ["M7", 189.410, 9.860],
  ["M7", 186.910, 9.860],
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
  ["M7", 189.410, 59.860],
  ["M7", 186.910, 59.860],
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
  ["M7", 189.410, 109.860],
  ["M7", 186.910, 109.860],
  ["M7", 188.160, 109.860],
  ["M7", 183.160, 109.860],
  ["M7", 178.160, 109.860],
]

# Release 1.2 hand-off views, rebuilt by make eco-views from the ECO database
[[rebuilt]]
committed = "views/inv_all/iommu.lef"
built = "build/eco/inv_all/views/iommu.lef"

[[rebuilt]]
committed = "views/inv_all/*.lib"
built = "build/eco/inv_all/views/*.lib"

[[rebuilt]]
committed = "views/inv_all/*.sdc"
built = "build/eco/inv_all/views/*.sdc"

[[rebuilt]]
committed = "views/inv_all/README.txt"
built = "build/eco/inv_all/views/README.txt"

[[rebuilt]]
committed = "views/inv_all/MANIFEST.txt"
built = "build/eco/inv_all/views/MANIFEST.txt"

# The frozen table is generated from the patch and the ECO's own lists
[[rebuilt]]
committed = "eco/inv_all/frozen.toml"
built = "build/eco/inv_all/frozen.toml"
