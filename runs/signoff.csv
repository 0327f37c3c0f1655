name,figure,value
lde_strip,bench_zone_cycles,16
lde_strip,cell_area_um2,4214.64
lde_strip,core_area_um2,8695.51
lde_strip,die_area_um2,8745.2
lde_strip,excepted_endpoints,0
lde_strip,exceptions,2
lde_strip,hold_slack_ns,0.009734
lde_strip,period_ns,1
lde_strip,power_mw,51.47
lde_strip,setup_slack_ns,0.042595
lde_strip,synth_cells,25805
lde_strip,timed_endpoints,19192
lde_strip,wire_length_um,132129
