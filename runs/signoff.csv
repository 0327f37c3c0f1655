name,figure,value
lde_strip,bench_zone_cycles,16
lde_strip,cell_area_um2,4193.79
lde_strip,core_area_um2,8695.51
lde_strip,die_area_um2,8745.2
lde_strip,excepted_endpoints,0
lde_strip,exceptions,2
lde_strip,hold_slack_ns,0.010754
lde_strip,period_ns,1
lde_strip,power_mw,51.3982
lde_strip,setup_slack_ns,0.049615
lde_strip,synth_cells,25805
lde_strip,timed_endpoints,19192
lde_strip,wire_length_um,130935
