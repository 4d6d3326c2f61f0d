name,figure,value
waterfall_bsid,bench_chain_step_cycles,4
waterfall_bsid,bench_clear_cycles,258
waterfall_bsid,bench_commit_response_edges,10
waterfall_bsid,bench_depth3_latency_cycles,19
waterfall_bsid,bench_headers_per_cycle,0.5
waterfall_bsid,bench_idle_from_ns,209.76
waterfall_bsid,bench_idle_to_ns,2279.76
waterfall_bsid,bench_lanes,2
waterfall_bsid,bench_read_response_edges,8
waterfall_bsid,bench_steady_from_ns,4550.2
waterfall_bsid,bench_steady_to_ns,5654.2
waterfall_bsid,cell_area_um2,14838.3
waterfall_bsid,core_area_um2,61799.7
waterfall_bsid,die_area_um2,64096.6
waterfall_bsid,excepted_endpoints,8
waterfall_bsid,exceptions,8
waterfall_bsid,hold_slack_ns,0.008137
waterfall_bsid,max_delays_ns,0.68966
waterfall_bsid,period_ns,0.68966
waterfall_bsid,power_mw,195.354
waterfall_bsid,setup_slack_ns,0.039596
waterfall_bsid,synth_cells,61052
waterfall_bsid,throughput_ratio,1
waterfall_bsid,timed_endpoints,98091
waterfall_bsid,wire_length_um,1.42381e+06
waterfall_bsid_eco1,bench_chain_step_cycles,4
waterfall_bsid_eco1,bench_clear_cycles,258
waterfall_bsid_eco1,bench_commit_response_edges,10
waterfall_bsid_eco1,bench_depth3_latency_cycles,19
waterfall_bsid_eco1,bench_headers_per_cycle,0.5
waterfall_bsid_eco1,bench_idle_from_ns,209.76
waterfall_bsid_eco1,bench_idle_to_ns,2279.76
waterfall_bsid_eco1,bench_lanes,2
waterfall_bsid_eco1,bench_read_response_edges,8
waterfall_bsid_eco1,bench_steady_from_ns,4550.2
waterfall_bsid_eco1,bench_steady_to_ns,5654.2
waterfall_bsid_eco1,cell_area_um2,14855.7
waterfall_bsid_eco1,core_area_um2,61799.7
waterfall_bsid_eco1,die_area_um2,64096.6
waterfall_bsid_eco1,excepted_endpoints,8
waterfall_bsid_eco1,exceptions,8
waterfall_bsid_eco1,hold_slack_ns,0.001897
waterfall_bsid_eco1,max_delays_ns,0.68966
waterfall_bsid_eco1,period_ns,0.68966
waterfall_bsid_eco1,power_mw,194.608
waterfall_bsid_eco1,setup_slack_ns,0.032258
waterfall_bsid_eco1,synth_cells,61233
waterfall_bsid_eco1,throughput_ratio,1
waterfall_bsid_eco1,timed_endpoints,98267
waterfall_bsid_eco1,wire_length_um,1.36787e+06
