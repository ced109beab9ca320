name,figure,value
iommu,bench_cycles,23573
iommu,bench_hit_latency_cycles,5
iommu,bench_hits_per_kcycle,1000
iommu,cell_area_um2,9062.83
iommu,core_area_um2,29841.2
iommu,die_area_um2,31384.6
iommu,excepted_endpoints,0
iommu,exceptions,4
iommu,hold_slack_ns,0.002232
iommu,period_ns,1
iommu,power_mw,65.0927
iommu,setup_slack_ns,0.017551
iommu,synth_cells,54191
iommu,timed_endpoints,44430
iommu,wire_length_um,512572
iommu_inv_all,bench_cycles,23711
iommu_inv_all,bench_hit_latency_cycles,5
iommu_inv_all,bench_hits_per_kcycle,1000
iommu_inv_all,cell_area_um2,9064.12
iommu_inv_all,core_area_um2,29841.2
iommu_inv_all,die_area_um2,31384.6
iommu_inv_all,excepted_endpoints,0
iommu_inv_all,exceptions,4
iommu_inv_all,hold_slack_ns,0.005426
iommu_inv_all,period_ns,1
iommu_inv_all,power_mw,67.616
iommu_inv_all,setup_slack_ns,0.014772
iommu_inv_all,synth_cells,54653
iommu_inv_all,timed_endpoints,44118
iommu_inv_all,wire_length_um,526868
