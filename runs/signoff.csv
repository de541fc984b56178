name,figure,value
bagley,bench_hit_arcs_per_kcycle,999
bagley,cell_area_um2,1.11909e+06
bagley,core_area_um2,7.90914e+06
bagley,die_area_um2,1.2518e+07
bagley,excepted_endpoints,928
bagley,exceptions,23
bagley,hold_slack_ns,0.106349
bagley,max_delays_ns,10
bagley,multicycles,31
bagley,period_ns,10
bagley,power_mw,39.1448
bagley,setup_slack_ns,1.01685
bagley,synth_cells,51547
bagley,timed_endpoints,49890
bagley,wire_length_um,4.74445e+06
