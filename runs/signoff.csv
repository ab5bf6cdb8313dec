name,figure,value
txb,bench_latency_cycles,9
txb,bench_quads_per_cycle,0.908
txb,cell_area_um2,7612.82
txb,core_area_um2,39539.9
txb,die_area_um2,41763.4
txb,excepted_endpoints,4
txb,exceptions,4
txb,hold_slack_ns,0.002266
txb,max_delays_ns,0.5
txb,period_ns,1
txb,power_mw,167.442
txb,setup_slack_ns,0.014989
txb,synth_cells,42455
txb,timed_endpoints,38785
txb,wire_length_um,662109
