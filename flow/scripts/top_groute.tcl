source [file dirname [info script]]/top_setup.tcl
source [file dirname [info script]]/clock_macros.tcl
source [file dirname [info script]]/top_clock.tcl
source [file dirname [info script]]/top_reports.tcl
source [file dirname [info script]]/hold_repair.tcl

load_top_tree_stage 4_cts
mark_clock_nets clk
file mkdir $top_build/reports

set_routing_layers -signal [setting TOP_SIGNAL_LAYERS] -clock [setting TOP_CLOCK_LAYERS]
set_global_routing_layer_adjustment [setting TOP_SIGNAL_LAYERS] [setting TOP_GRT_ADJUSTMENT]
# M6 and M7 are the only layers over the partitions. With the common 25 %
# taken off them as well, the router took wires between two channels around
# a partition on M2 to M5, about 200 um for 100 um, which left one slew miss
# and setup at -5.9 ps in run closing_1.
foreach layer [setting TOP_OVER_PARTITION_LAYERS] {
  set_global_routing_layer_adjustment $layer [setting TOP_GRT_CROSSING_ADJUSTMENT]
}

pin_access
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $top_build/reports/congestion.rpt
estimate_parasitics -global_routing
report_top_corners routed
report_clock_groups clk routed
report_clock_slew [setting TOP_CLOCK_SLEW_PS]

# Clock nets that pass the split slew on the global routes are split once
# more, and the design is routed again. One leaf net of rows_clk with 12
# loads over 15 x 21 um read 62.7 ps at SS here, which the tree stage's
# placement estimate had left under the split slew. The repair stopped with
# EST-0104 after a split on the global routes' parasitics, and passed once
# the placement estimate had been taken in between.
split_clock_nets [setting TOP_CLOCK_SPLIT_PS] [setting TOP_CLOCK_SPLIT_LOADS] split_routed
strengthen_clock_gates [setting TOP_CLOCK_SPLIT_PS] [setting TOP_CLOCK_GATE_STRONG]
estimate_parasitics -placement
detailed_placement
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $top_build/reports/congestion.rpt
estimate_parasitics -global_routing
report_top_corners "routed again"
report_clock_slew [setting TOP_CLOCK_SLEW_PS]

# repair with the routes' parasitics, scan enable freed as before the routes
unset_case_analysis [get_ports scan_en]
report_hold_classes routed [setting TOP_HOLD_MARGIN] [clock_regions]
global_route -start_incremental
set_dont_use [setting TOP_REPAIR_DONT_USE]
repair_design
unset_dont_use [setting TOP_REPAIR_DONT_USE]
repair_timing -setup -setup_margin [setting TOP_SETUP_MARGIN] -verbose
repair_hold_with_cells routed [setting TOP_HOLD_CELLS] [setting TOP_HOLD_BUFFER] [setting TOP_HOLD_CELL_SLEW_PS] \
  [setting TOP_HOLD_MARGIN] -setup_margin [setting TOP_SETUP_MARGIN] -max_buffer_percent [setting TOP_HOLD_BUFFER_PERCENT] -verbose
report_hold_classes repaired [setting TOP_HOLD_MARGIN] [clock_regions]
detailed_placement
global_route -end_incremental -congestion_report_file $top_build/reports/congestion_repair.rpt
set_case_analysis 0 [get_ports scan_en]

check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_top_corners repaired
report_partition_clocks
report_tns
report_design_area
report_clock_groups clk repaired
report_clock_slew [setting TOP_CLOCK_SLEW_PS]

write_stage 5_1_grt
