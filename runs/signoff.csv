name,figure,value
wob,bench_cycles,6141
wob,bench_egress_gbps,54.42
wob,bench_ingress_gbps,54.42
wob,bench_latency_cycles,9
wob,bench_miss_egress_gbps,54.42
wob,bench_miss_ingress_gbps,54.42
wob,bench_single_stream_egress_gbps,54.42
wob,cell_area_um2,11625.2
wob,core_area_um2,71846.1
wob,die_area_um2,71846.1
wob,excepted_endpoints,2236
wob,exceptions,11
wob,hold_slack_ns,0.005152
wob,max_delays_ns,26.972
wob,period_ns,1.176
wob,power_mw,336.181
wob,setup_slack_ns,0.010803
wob,synth_cells,41680
wob,timed_endpoints,123180
wob,wire_length_um,752619
wob_response_ready,bench_cycles,6141
wob_response_ready,bench_egress_gbps,54.42
wob_response_ready,bench_ingress_gbps,54.42
wob_response_ready,bench_latency_cycles,9
wob_response_ready,bench_miss_egress_gbps,54.42
wob_response_ready,bench_miss_ingress_gbps,54.42
wob_response_ready,bench_single_stream_egress_gbps,54.42
wob_response_ready,cell_area_um2,11625.3
wob_response_ready,core_area_um2,71846.1
wob_response_ready,die_area_um2,71846.1
wob_response_ready,excepted_endpoints,2236
wob_response_ready,exceptions,11
wob_response_ready,hold_slack_ns,0.005259
wob_response_ready,max_delays_ns,26.972
wob_response_ready,period_ns,1.176
wob_response_ready,power_mw,336.551
wob_response_ready,setup_slack_ns,0.011168
wob_response_ready,synth_cells,41468
wob_response_ready,timed_endpoints,123180
wob_response_ready,wire_length_um,753676
wob_slice,bench_cycles,6141
wob_slice,bench_egress_gbps,54.42
wob_slice,bench_ingress_gbps,54.42
wob_slice,bench_latency_cycles,9
wob_slice,bench_single_stream_egress_gbps,54.42
wob_slice,cell_area_um2,5748.34
wob_slice,core_area_um2,12407.2
wob_slice,die_area_um2,13007.7
wob_slice,excepted_endpoints,0
wob_slice,exceptions,1
wob_slice,hold_slack_ns,0.008531
wob_slice,period_ns,1.176
wob_slice,power_mw,72.8741
wob_slice,setup_slack_ns,0.051004
wob_slice,synth_cells,27632
wob_slice,timed_endpoints,58080
wob_slice,wire_length_um,261204
wob_slice_frozen,bench_cycles,6141
wob_slice_frozen,bench_egress_gbps,54.42
wob_slice_frozen,bench_ingress_gbps,54.42
wob_slice_frozen,bench_latency_cycles,9
wob_slice_frozen,bench_single_stream_egress_gbps,54.42
wob_slice_frozen,cell_area_um2,5748.34
wob_slice_frozen,core_area_um2,12407.2
wob_slice_frozen,die_area_um2,13007.7
wob_slice_frozen,excepted_endpoints,0
wob_slice_frozen,exceptions,1
wob_slice_frozen,hold_slack_ns,0.008531
wob_slice_frozen,period_ns,1.176
wob_slice_frozen,power_mw,72.8741
wob_slice_frozen,setup_slack_ns,0.051004
wob_slice_frozen,synth_cells,27632
wob_slice_frozen,timed_endpoints,58080
wob_slice_frozen,wire_length_um,261204
