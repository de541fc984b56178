name,figure,value
bagley,bench_hit_arcs_per_kcycle,999
bagley,cell_area_um2,1.12513e+06
bagley,core_area_um2,7.90914e+06
bagley,die_area_um2,1.2518e+07
bagley,excepted_endpoints,936
bagley,exceptions,23
bagley,hold_slack_ns,0.110998
bagley,max_delays_ns,10
bagley,multicycles,31
bagley,period_ns,10
bagley,power_mw,25.7097
bagley,setup_slack_ns,1.01603
bagley,synth_cells,51653
bagley,timed_endpoints,49988
bagley,wire_length_um,4.81228e+06
