name,figure,value
starogard,bench_clustered_postcards_per_kcycle,969
starogard,bench_cycles,27983
starogard,bench_postcards_per_kcycle,999
starogard,bench_single_hop_per_kcycle,994
starogard,cell_area_um2,27730.9
starogard,core_area_um2,87757
starogard,die_area_um2,89059.9
starogard,excepted_endpoints,1010
starogard,exceptions,14
starogard,hold_slack_ns,0.00504
starogard,max_delays_ns,10.833
starogard,period_ns,0.833
starogard,power_mw,192.493
starogard,setup_slack_ns,0.001852
starogard,synth_cells,145013
starogard,timed_endpoints,133401
starogard,wire_length_um,1.70163e+06
