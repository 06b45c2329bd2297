name,figure,value
fle,bench_bist_cycles,5177
fle,bench_latency_cycles,20
fle,bench_lookups_per_kcycle,1000
fle,bench_power_from_ns,28507
fle,bench_power_to_ns,30507
fle,cell_area_um2,5669.4
fle,core_area_um2,258265
fle,die_area_um2,259722
fle,excepted_endpoints,2964
fle,exceptions,15
fle,hold_slack_ns,0.012644
fle,max_delays_ns,23
fle,period_ns,1
fle,power_mw,392.459
fle,setup_slack_ns,0.050645
fle,synth_cells,19366
fle,timed_endpoints,110818
fle,wire_length_um,549277
fle_eco1,bench_bist_cycles,5177
fle_eco1,bench_latency_cycles,20
fle_eco1,bench_lookups_per_kcycle,1000
fle_eco1,bench_power_from_ns,28507
fle_eco1,bench_power_to_ns,30507
fle_eco1,cell_area_um2,5669.4
fle_eco1,core_area_um2,258265
fle_eco1,die_area_um2,259722
fle_eco1,excepted_endpoints,2964
fle_eco1,exceptions,15
fle_eco1,hold_slack_ns,0.012644
fle_eco1,max_delays_ns,23
fle_eco1,period_ns,1
fle_eco1,power_mw,396.978
fle_eco1,setup_slack_ns,0.049484
fle_eco1,synth_cells,19366
fle_eco1,timed_endpoints,110818
fle_eco1,wire_length_um,549277
fle_slice,bench_bist_cycles,5177
fle_slice,bench_latency_cycles,20
fle_slice,bench_lookups_per_kcycle,1000
fle_slice,bench_power_from_ns,28507
fle_slice,bench_power_to_ns,30507
fle_slice,cell_area_um2,4760.34
fle_slice,core_area_um2,28098.9
fle_slice,die_area_um2,28274.8
fle_slice,excepted_endpoints,796
fle_slice,exceptions,8
fle_slice,hold_slack_ns,0.012272
fle_slice,max_delays_ns,1.6
fle_slice,period_ns,1
fle_slice,power_mw,46.5607
fle_slice,setup_slack_ns,0.067443
fle_slice,synth_cells,22128
fle_slice,timed_endpoints,74117
fle_slice,wire_length_um,331773
fle_slice_eco1,bench_bist_cycles,5177
fle_slice_eco1,bench_latency_cycles,20
fle_slice_eco1,bench_lookups_per_kcycle,1000
fle_slice_eco1,bench_power_from_ns,28507
fle_slice_eco1,bench_power_to_ns,30507
fle_slice_eco1,cell_area_um2,4961.24
fle_slice_eco1,core_area_um2,28098.9
fle_slice_eco1,die_area_um2,28274.8
fle_slice_eco1,excepted_endpoints,800
fle_slice_eco1,exceptions,8
fle_slice_eco1,hold_slack_ns,0.012403
fle_slice_eco1,max_delays_ns,1.6
fle_slice_eco1,period_ns,1
fle_slice_eco1,power_mw,47.1255
fle_slice_eco1,setup_slack_ns,0.045162
fle_slice_eco1,synth_cells,23222
fle_slice_eco1,timed_endpoints,74121
fle_slice_eco1,wire_length_um,382916
