source [file dirname [info script]]/top_setup.tcl

load_top_tree_stage 5_1_grt
file mkdir $top_build/reports

set_routing_layers -signal [setting TOP_SIGNAL_LAYERS] -clock [setting TOP_CLOCK_LAYERS]
detailed_route -output_drc $top_build/reports/5_2_route_drc.rpt -output_maze $top_build/reports/5_2_maze.log \
  -drc_report_iter_step 5 -verbose 1

# the kit's technology LEF has no antenna rules, so this is a check only
check_antennas -report_file $top_build/reports/5_2_antennas.rpt

if {![design_is_routed]} {
  error "the top has unrouted nets"
}
report_design_area

write_stage 5_2_route
