name,figure,value
bagley,bench_hit_arcs_per_kcycle,999
bagley,cell_area_um2,1.11868e+06
bagley,core_area_um2,7.90914e+06
bagley,die_area_um2,1.2518e+07
bagley,excepted_endpoints,928
bagley,exceptions,23
bagley,hold_slack_ns,0.106867
bagley,max_delays_ns,10
bagley,multicycles,31
bagley,period_ns,10
bagley,power_mw,38.5895
bagley,setup_slack_ns,0.828758
bagley,synth_cells,51467
bagley,timed_endpoints,49889
bagley,wire_length_um,4.80514e+06
