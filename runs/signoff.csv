name,figure,value
natore,bench_bist_end_ns,433136
natore,bench_bist_start_ns,380536
natore,bench_cycles,179676
natore,bench_rx_bytes_per_cycle,1
natore,bench_rx_full_end_ns,2.21967e+06
natore,bench_rx_full_start_ns,1.67092e+06
natore,bench_tx_packets_per_frame_pair,128
natore,cell_area_um2,2.31279e+06
natore,core_area_um2,8.67273e+06
natore,die_area_um2,1.35866e+07
natore,excepted_endpoints,1552
natore,exceptions,32
natore,hold_slack_ns,-0.427391
natore,max_delays_ns,28.5734
natore,multicycles,14
natore,period_ns,8.5734
natore,power_mw,263.764
natore,setup_slack_ns,-3.73111
natore,synth_cells,84417
natore,timed_endpoints,126130
natore,wire_length_um,1.24385e+07
