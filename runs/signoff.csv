name,figure,value
lag,bench_rx_bits_per_car_cycle,128
lag,bench_tx_bits_per_car_cycle,128
lag,cell_area_um2,837511
lag,core_area_um2,3.94871e+06
lag,die_area_um2,4.03709e+06
lag,excepted_endpoints,44
lag,exceptions,8
lag,hold_slack_ns,0.030546
lag,max_delays_ns,4
lag,period_ns,8.333
lag,power_mw,63.5694
lag,setup_slack_ns,0.445258
lag,synth_cells,32306
lag,timed_endpoints,37945
lag,wire_length_um,2.87297e+06
lag_eco1,bench_rx_bits_per_car_cycle,128
lag_eco1,bench_tx_bits_per_car_cycle,128
lag_eco1,cell_area_um2,839033
lag_eco1,core_area_um2,3.94871e+06
lag_eco1,die_area_um2,4.03709e+06
lag_eco1,excepted_endpoints,44
lag_eco1,exceptions,8
lag_eco1,hold_slack_ns,0.030546
lag_eco1,max_delays_ns,4
lag_eco1,period_ns,8.333
lag_eco1,power_mw,63.5699
lag_eco1,setup_slack_ns,0.445258
lag_eco1,synth_cells,32561
lag_eco1,timed_endpoints,37945
lag_eco1,wire_length_um,2.88046e+06
