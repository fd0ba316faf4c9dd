name,figure,value
sca,bench_burst_cycles_per_vector,4
sca,bench_cycles_per_vector,4
sca,bench_hold_cycles_per_vector,4
sca,cell_area_um2,12935.4
sca,core_area_um2,26206.2
sca,die_area_um2,26920.4
sca,excepted_endpoints,64
sca,exceptions,15
sca,hold_slack_ns,0.003158
sca,max_delays_ns,0.8138
sca,period_ns,0.8138
sca,power_mw,77.7934
sca,setup_slack_ns,0.011463
sca,synth_cells,85227
sca,timed_endpoints,57312
sca,wire_length_um,659697
sca_eco1,bench_burst_cycles_per_vector,4
sca_eco1,bench_cycles_per_vector,4
sca_eco1,bench_hold_cycles_per_vector,4
sca_eco1,cell_area_um2,12955.3
sca_eco1,core_area_um2,26206.2
sca_eco1,die_area_um2,26920.4
sca_eco1,excepted_endpoints,64
sca_eco1,exceptions,16
sca_eco1,hold_slack_ns,0.002202
sca_eco1,max_delays_ns,0.8138
sca_eco1,period_ns,0.8138
sca_eco1,power_mw,77.8713
sca_eco1,setup_slack_ns,0.01024
sca_eco1,synth_cells,85202
sca_eco1,timed_endpoints,57158
sca_eco1,wire_length_um,657706
