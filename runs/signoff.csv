name,figure,value
starogard,bench_clustered_postcards_per_kcycle,969
starogard,bench_cycles,27982
starogard,bench_postcards_per_kcycle,999
starogard,bench_single_hop_per_kcycle,994
starogard,cell_area_um2,27734.2
starogard,core_area_um2,87757
starogard,die_area_um2,89059.9
starogard,excepted_endpoints,1010
starogard,exceptions,14
starogard,hold_slack_ns,0.004931
starogard,max_delays_ns,10.833
starogard,period_ns,0.833
starogard,power_mw,174.663
starogard,setup_slack_ns,0.002088
starogard,synth_cells,145015
starogard,timed_endpoints,133405
starogard,wire_length_um,1.69971e+06
