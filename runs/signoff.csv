name,figure,value
sayama_txs,bench_block_gbps,614.425
sayama_txs,bench_plane_gbps,76.803
sayama_txs,cell_area_um2,11450.5
sayama_txs,core_area_um2,27465.2
sayama_txs,die_area_um2,28924.6
sayama_txs,excepted_endpoints,2112
sayama_txs,exceptions,10
sayama_txs,hold_slack_ns,0.010043
sayama_txs,max_delays_ns,10.8333
sayama_txs,period_ns,0.8333
sayama_txs,power_mw,117.903
sayama_txs,setup_slack_ns,0.019869
sayama_txs,synth_cells,64281
sayama_txs,timed_endpoints,36408
sayama_txs,wire_length_um,666546
sayama_txs-1300,bench_block_gbps,665.627
sayama_txs-1300,bench_plane_gbps,83.203
sayama_txs-1300,cell_area_um2,11695.7
sayama_txs-1300,core_area_um2,27465.2
sayama_txs-1300,die_area_um2,28924.6
sayama_txs-1300,excepted_endpoints,2080
sayama_txs-1300,exceptions,10
sayama_txs-1300,hold_slack_ns,0.012821
sayama_txs-1300,max_delays_ns,10.7692
sayama_txs-1300,period_ns,0.7692
sayama_txs-1300,power_mw,128.817
sayama_txs-1300,setup_slack_ns,0.021239
sayama_txs-1300,synth_cells,66944
sayama_txs-1300,timed_endpoints,36410
sayama_txs-1300,wire_length_um,654782
sayama_txs-1300-eco2,bench_block_gbps,665.627
sayama_txs-1300-eco2,bench_plane_gbps,83.203
sayama_txs-1300-eco2,cell_area_um2,11737.4
sayama_txs-1300-eco2,core_area_um2,27465.2
sayama_txs-1300-eco2,die_area_um2,28924.6
sayama_txs-1300-eco2,excepted_endpoints,2083
sayama_txs-1300-eco2,exceptions,10
sayama_txs-1300-eco2,hold_slack_ns,0.011026
sayama_txs-1300-eco2,max_delays_ns,10.7692
sayama_txs-1300-eco2,period_ns,0.7692
sayama_txs-1300-eco2,power_mw,129.486
sayama_txs-1300-eco2,setup_slack_ns,0.028383
sayama_txs-1300-eco2,synth_cells,66829
sayama_txs-1300-eco2,timed_endpoints,36472
sayama_txs-1300-eco2,wire_length_um,666302
sayama_txs-eco1,bench_block_gbps,614.425
sayama_txs-eco1,bench_plane_gbps,76.803
sayama_txs-eco1,cell_area_um2,11223.5
sayama_txs-eco1,core_area_um2,27465.2
sayama_txs-eco1,die_area_um2,28924.6
sayama_txs-eco1,excepted_endpoints,2108
sayama_txs-eco1,exceptions,10
sayama_txs-eco1,hold_slack_ns,0.000899
sayama_txs-eco1,max_delays_ns,10.8333
sayama_txs-eco1,period_ns,0.8333
sayama_txs-eco1,power_mw,118.344
sayama_txs-eco1,setup_slack_ns,0.035904
sayama_txs-eco1,synth_cells,64467
sayama_txs-eco1,timed_endpoints,36512
sayama_txs-eco1,wire_length_um,650173
