name,figure,value
vrf_partition,bench_power_from_ns,26266.4
vrf_partition,bench_power_to_ns,28111
vrf_partition,cell_area_um2,2632.2
vrf_partition,cell_power_mw,20.4667
vrf_partition,core_area_um2,14561.3
vrf_partition,die_area_um2,14640.4
vrf_partition,excepted_endpoints,1026
vrf_partition,exceptions,11
vrf_partition,hold_slack_ns,0.009639
vrf_partition,max_delays_ns,10.9042
vrf_partition,period_ns,0.90422
vrf_partition,power_mw,89.1793
vrf_partition,setup_slack_ns,0.00229
vrf_partition,synth_cells,13665
vrf_partition,timed_endpoints,17062
vrf_partition,wire_length_um,287001
vrf_top,bench_permute_gbps,1132.5
vrf_top,bench_power_from_ns,42248.6
vrf_top,bench_power_to_ns,44093.2
vrf_top,cell_area_um2,2431.17
vrf_top,cell_power_mw,17.5917
vrf_top,core_area_um2,76777.5
vrf_top,die_area_um2,77129.8
vrf_top,excepted_endpoints,26
vrf_top,exceptions,19
vrf_top,hold_slack_ns,0.012012
vrf_top,max_delays_ns,10.9042
vrf_top,period_ns,0.90422
vrf_top,power_mw,374.309
vrf_top,setup_slack_ns,0.095401
vrf_top,synth_cells,13421
vrf_top,timed_endpoints,18062
vrf_top,wire_length_um,171192
