name,figure,value
clackamas_lde,bench_map_cycles,2876
clackamas_lde,cell_area_um2,2978.69
clackamas_lde,core_area_um2,62908.6
clackamas_lde,die_area_um2,63144.2
clackamas_lde,excepted_endpoints,324
clackamas_lde,exceptions,15
clackamas_lde,hold_slack_ns,0.007576
clackamas_lde,max_delays_ns,1
clackamas_lde,period_ns,1
clackamas_lde,power_mw,237.222
clackamas_lde,setup_slack_ns,0.031613
clackamas_lde,synth_cells,16109
clackamas_lde,timed_endpoints,15324
clackamas_lde,wire_length_um,189412
lde_strip,bench_zone_cycles,16
lde_strip,cell_area_um2,4037.76
lde_strip,core_area_um2,8695.51
lde_strip,die_area_um2,8745.2
lde_strip,excepted_endpoints,0
lde_strip,exceptions,2
lde_strip,hold_slack_ns,0.011011
lde_strip,period_ns,1
lde_strip,power_mw,50.9415
lde_strip,setup_slack_ns,0.034864
lde_strip,synth_cells,25805
lde_strip,timed_endpoints,19192
lde_strip,wire_length_um,130772
