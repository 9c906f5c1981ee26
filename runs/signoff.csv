name,figure,value
lag,bench_rx_bits_per_car_cycle,128
lag,bench_tx_bits_per_car_cycle,128
lag,cell_area_um2,850032
lag,core_area_um2,3.94871e+06
lag,die_area_um2,4.03709e+06
lag,excepted_endpoints,44
lag,exceptions,8
lag,hold_slack_ns,0.04767
lag,max_delays_ns,4
lag,period_ns,8.333
lag,power_mw,44.4909
lag,setup_slack_ns,0.605665
lag,synth_cells,27522
lag,timed_endpoints,39211
lag,wire_length_um,2.81173e+06
