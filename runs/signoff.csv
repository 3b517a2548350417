name,figure,value
gmp_port,bench_rx_gbps,451.27
gmp_port,bench_tx_gbps,451.21
gmp_port,bench_workload_from_ns,65494.3
gmp_port,bench_workload_to_ns,90832.6
gmp_port,cell_area_um2,18832
gmp_port,core_area_um2,40716.7
gmp_port,die_area_um2,42546.6
gmp_port,excepted_endpoints,3274
gmp_port,exceptions,18
gmp_port,hold_slack_ns,0.011654
gmp_port,max_delays_ns,0.709
gmp_port,period_ns,0.7092
gmp_port,power_mw,294.772
gmp_port,setup_slack_ns,0.019229
gmp_port,synth_cells,111844
gmp_port,timed_endpoints,110082
gmp_port,wire_length_um,904373
