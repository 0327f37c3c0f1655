source [file dirname [info script]]/strip_setup.tcl
source [file dirname [info script]]/strip_corners.tcl
source [file dirname [info script]]/hold_classes.tcl
source [file dirname [info script]]/hold_repair.tcl

# port budgets now count from the tree's mean arrival
load_strip_tree_stage 4_1_cts
estimate_parasitics -placement
report_strip_corners tree

# The scan enable is freed during repair, so that the hold of every scan
# path is repaired as well, for shift mode.
unset_case_analysis [get_ports scan_en]
report_hold_classes placed $::env(STRIP_HOLD_MARGIN) [clock_leaf_groups] "leaf group" "leaf groups"
repair_timing -setup -setup_margin $::env(STRIP_SETUP_MARGIN) -verbose
repair_hold_with_cells tree $::env(STRIP_HOLD_CELLS) $::env(STRIP_HOLD_BUFFER) $::env(STRIP_HOLD_CELL_SLEW_PS) \
  $::env(STRIP_HOLD_MARGIN) -setup_margin $::env(STRIP_SETUP_MARGIN) -verbose
report_hold_classes repaired $::env(STRIP_HOLD_MARGIN) [clock_leaf_groups] "leaf group" "leaf groups"
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_strip_corners repaired
report_tns
report_design_area
report_clock_skew -setup
report_clock_skew -hold

save_strip_stage 4_cts
