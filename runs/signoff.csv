name,figure,value
rbm,bench_cycles,16350
rbm,bench_egress_gbps,16.95
rbm,bench_ingress_gbps,16.97
rbm,bench_latency_cycles,7
rbm,bench_reorder_chain_gbps,8.44
rbm,bench_reorder_pairs_gbps,16.92
rbm,cell_area_um2,11003.8
rbm,core_area_um2,31632.8
rbm,die_area_um2,33194.8
rbm,excepted_endpoints,2716
rbm,exceptions,18
rbm,hold_slack_ns,0.006692
rbm,max_delays_ns,0.943
rbm,period_ns,0.943
rbm,power_mw,98.2244
rbm,setup_slack_ns,0.031479
rbm,synth_cells,56150
rbm,timed_endpoints,67422
rbm,wire_length_um,645174
rbm_eco1,bench_cycles,16350
rbm_eco1,bench_egress_gbps,16.95
rbm_eco1,bench_ingress_gbps,16.97
rbm_eco1,bench_latency_cycles,7
rbm_eco1,bench_reorder_chain_gbps,8.46
rbm_eco1,bench_reorder_pairs_gbps,16.92
rbm_eco1,cell_area_um2,11297.1
rbm_eco1,core_area_um2,31632.8
rbm_eco1,die_area_um2,33194.8
rbm_eco1,excepted_endpoints,2716
rbm_eco1,exceptions,18
rbm_eco1,hold_slack_ns,0.006603
rbm_eco1,max_delays_ns,0.943
rbm_eco1,period_ns,0.943
rbm_eco1,power_mw,98.6545
rbm_eco1,setup_slack_ns,0.026326
rbm_eco1,synth_cells,60084
rbm_eco1,timed_endpoints,68546
rbm_eco1,wire_length_um,639090
