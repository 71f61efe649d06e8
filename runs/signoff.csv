name,figure,value
dcg_tile,bench_cycles,8109
dcg_tile,bench_latency_cycles,15
dcg_tile,bench_samples_per_cycle,1
dcg_tile,bench_stream_end_ns,6735
dcg_tile,bench_stream_start_ns,63
dcg_tile,cell_area_um2,2098.79
dcg_tile,core_area_um2,3660.48
dcg_tile,die_area_um2,3964.55
dcg_tile,excepted_endpoints,0
dcg_tile,exceptions,2
dcg_tile,hold_slack_ns,0.013839
dcg_tile,period_ns,0.8333
dcg_tile,power_mw,12.6225
dcg_tile,setup_slack_ns,0.041069
dcg_tile,synth_cells,14897
dcg_tile,timed_endpoints,8916
dcg_tile,wire_length_um,59149.9
tieke_dcg,bench_cycles,48935
tieke_dcg,bench_latency_cycles,15
tieke_dcg,bench_samples_per_cycle,8
tieke_dcg,bench_stream_end_ns,40812
tieke_dcg,bench_stream_start_ns,35808
tieke_dcg,cell_area_um2,2150.61
tieke_dcg,core_area_um2,58198.7
tieke_dcg,die_area_um2,59460.3
tieke_dcg,excepted_endpoints,300
tieke_dcg,exceptions,20
tieke_dcg,hold_slack_ns,0.014526
tieke_dcg,max_delays_ns,0.8333
tieke_dcg,period_ns,0.8333
tieke_dcg,power_mw,139.595
tieke_dcg,setup_slack_ns,0.021909
tieke_dcg,synth_cells,10538
tieke_dcg,timed_endpoints,16912
tieke_dcg,wire_length_um,217507
