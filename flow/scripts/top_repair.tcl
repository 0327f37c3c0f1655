source [file dirname [info script]]/top_setup.tcl
source [file dirname [info script]]/top_reports.tcl
source [file dirname [info script]]/hold_repair.tcl

# port budgets now count from the tree's mean arrival
load_top_tree_stage 4_1_cts
estimate_parasitics -placement
report_top_corners tree

# The scan enable is freed during repair, so that the hold of every scan
# path is repaired as well, for shift mode.
unset_case_analysis [get_ports scan_en]
report_hold_classes placed [setting TOP_HOLD_MARGIN] [clock_regions]
repair_timing -setup -setup_margin [setting TOP_SETUP_MARGIN] -verbose
repair_hold_with_cells tree [setting TOP_HOLD_CELLS] [setting TOP_HOLD_BUFFER] [setting TOP_HOLD_CELL_SLEW_PS] \
  [setting TOP_HOLD_MARGIN] -setup_margin [setting TOP_SETUP_MARGIN] -max_buffer_percent [setting TOP_HOLD_BUFFER_PERCENT] -verbose
report_hold_classes repaired [setting TOP_HOLD_MARGIN] [clock_regions]
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_top_corners repaired
report_partition_clocks
report_tns
report_design_area
report_clock_skew -setup
report_clock_skew -hold

write_stage 4_cts
