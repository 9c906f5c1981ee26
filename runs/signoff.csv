name,figure,value
lag,bench_rx_bits_per_car_cycle,128
lag,bench_tx_bits_per_car_cycle,128
lag,cell_area_um2,841352
lag,core_area_um2,3.94871e+06
lag,die_area_um2,4.03709e+06
lag,excepted_endpoints,44
lag,exceptions,8
lag,hold_slack_ns,0.047048
lag,max_delays_ns,4
lag,period_ns,8.333
lag,power_mw,44.4148
lag,setup_slack_ns,0.732752
lag,synth_cells,27011
lag,timed_endpoints,39231
lag,wire_length_um,2.79449e+06
