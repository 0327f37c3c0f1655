source [file dirname [info script]]/strip_setup.tcl
source [file dirname [info script]]/strip_corners.tcl
source [file dirname [info script]]/hold_classes.tcl
source [file dirname [info script]]/hold_repair.tcl
source [file dirname [info script]]/clock_macros.tcl

load_strip_tree_stage 4_cts
file mkdir $strip_build/reports

# M1 carries only the cells' own pins and the rails
set_routing_layers -signal $::env(STRIP_SIGNAL_LAYERS) -clock $::env(STRIP_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(STRIP_SIGNAL_LAYERS) $::env(STRIP_GRT_ADJUSTMENT)

pin_access
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $strip_build/reports/congestion.rpt
estimate_parasitics -global_routing
report_strip_corners routed
report_clock_pin_slew routed

# Clock nets that pass the split slew on the global routes are split once
# more, and the partition is routed again. The tree stage judges slew on the
# placement estimate, which left one leaf net of frame_clk (one BUFx12f to 11
# leaf buffers over 13 x 32 um) at 60.8 ps on the final layout in run
# frame_mark_1, and at 69.6 ps on these routes.
split_clock_nets $::env(STRIP_CLOCK_SPLIT_PS) $::env(STRIP_CLOCK_SPLIT_LOADS) split_routed
strengthen_clock_gates $::env(STRIP_CLOCK_SPLIT_PS) $::env(STRIP_CLOCK_GATE_STRONG)
estimate_parasitics -placement
detailed_placement
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $strip_build/reports/congestion.rpt
estimate_parasitics -global_routing
report_strip_corners "routed again"
report_clock_pin_slew "routed again"

# repair with the routes' parasitics, scan enable freed as before the routes
unset_case_analysis [get_ports scan_en]
report_hold_classes routed $::env(STRIP_HOLD_MARGIN) [clock_leaf_groups] "leaf group" "leaf groups"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(STRIP_SETUP_MARGIN) -verbose
repair_hold_with_cells routed $::env(STRIP_HOLD_CELLS) $::env(STRIP_HOLD_BUFFER) $::env(STRIP_HOLD_CELL_SLEW_PS) \
  $::env(STRIP_HOLD_MARGIN) -setup_margin $::env(STRIP_SETUP_MARGIN) -verbose
report_hold_classes repaired $::env(STRIP_HOLD_MARGIN) [clock_leaf_groups] "leaf group" "leaf groups"
detailed_placement
global_route -end_incremental -congestion_report_file $strip_build/reports/congestion_repair.rpt
set_case_analysis 0 [get_ports scan_en]

check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_strip_corners repaired
report_tns
report_design_area

save_strip_stage 5_1_grt
