name,figure,value
cab,bench_clusters_per_kcycle,222
cab,bench_rehome_clusters_per_kcycle,205
cab,cell_area_um2,16845.3
cab,core_area_um2,201658
cab,die_area_um2,201658
cab,excepted_endpoints,273
cab,exceptions,9
cab,hold_slack_ns,0.013024
cab,max_delays_ns,0.952
cab,period_ns,0.952
cab,power_mw,404.038
cab,setup_slack_ns,0.026061
cab,synth_cells,77720
cab,timed_endpoints,109738
cab,wire_length_um,1.92122e+06
cab_revb,bench_clusters_per_kcycle,222
cab_revb,bench_rehome_clusters_per_kcycle,203
cab_revb,cell_area_um2,16904.7
cab_revb,core_area_um2,201658
cab_revb,die_area_um2,201658
cab_revb,excepted_endpoints,273
cab_revb,exceptions,9
cab_revb,hold_slack_ns,0.009841
cab_revb,max_delays_ns,0.952
cab_revb,period_ns,0.952
cab_revb,power_mw,405.425
cab_revb,setup_slack_ns,0.076529
cab_revb,synth_cells,77720
cab_revb,timed_endpoints,109994
cab_revb,wire_length_um,1.90821e+06
cab_slice,bench_clusters_per_kcycle,222
cab_slice,cell_area_um2,17023.8
cab_slice,core_area_um2,34989.9
cab_slice,die_area_um2,35802.6
cab_slice,excepted_endpoints,0
cab_slice,exceptions,2
cab_slice,hold_slack_ns,0.010086
cab_slice,period_ns,0.952
cab_slice,power_mw,80.7529
cab_slice,setup_slack_ns,0.04108
cab_slice,synth_cells,99912
cab_slice,timed_endpoints,79218
cab_slice,wire_length_um,956099
cab_slice_revb,bench_clusters_per_kcycle,222
cab_slice_revb,cell_area_um2,18682
cab_slice_revb,core_area_um2,34989.9
cab_slice_revb,die_area_um2,35802.6
cab_slice_revb,excepted_endpoints,0
cab_slice_revb,exceptions,2
cab_slice_revb,free_core_utilisation_pct,68.5192
cab_slice_revb,hold_slack_ns,0.011101
cab_slice_revb,period_ns,0.952
cab_slice_revb,power_mw,80.7377
cab_slice_revb,setup_slack_ns,0.028722
cab_slice_revb,synth_cells,107069
cab_slice_revb,timed_endpoints,89510
cab_slice_revb,wire_length_um,1.04078e+06
