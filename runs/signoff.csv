name,figure,value
bagley,bench_hit_arcs_per_kcycle,999
bagley,cell_area_um2,1.17012e+06
bagley,core_area_um2,7.90914e+06
bagley,die_area_um2,1.2518e+07
bagley,excepted_endpoints,928
bagley,exceptions,23
bagley,hold_slack_ns,0.099371
bagley,max_delays_ns,10
bagley,multicycles,31
bagley,period_ns,10
bagley,power_mw,24.8375
bagley,setup_slack_ns,0.918822
bagley,synth_cells,55880
bagley,timed_endpoints,50631
bagley,wire_length_um,5.08317e+06
bagley-eco,bench_hit_arcs_per_kcycle,999
bagley-eco,cell_area_um2,1.1252e+06
bagley-eco,core_area_um2,7.90914e+06
bagley-eco,die_area_um2,1.2518e+07
bagley-eco,excepted_endpoints,930
bagley-eco,exceptions,23
bagley-eco,hold_slack_ns,0.110998
bagley-eco,max_delays_ns,10
bagley-eco,multicycles,31
bagley-eco,period_ns,10
bagley-eco,power_mw,24.3153
bagley-eco,setup_slack_ns,1.01603
bagley-eco,synth_cells,51653
bagley-eco,timed_endpoints,49984
bagley-eco,wire_length_um,4.81443e+06
