source [file dirname [info script]]/top_setup.tcl
source [file dirname [info script]]/clock_macros.tcl
source [file dirname [info script]]/top_clock.tcl

load_top_tree_stage 5_3_eco

# every row filled, taps kept
filler_placement [setting TOP_FILL_CELLS]
check_placement -verbose
global_connect

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_stage 6_final
write_def $top_build/6_final.def
write_verilog $top_build/6_final.v
write_sdc -no_timestamp $top_build/6_final.sdc
puts "wrote $top_build/6_final.def, 6_final.v and 6_final.sdc"

# The kit has one set of extraction rules. The SPEF is read once for each
# corner, so that the fast corner's hold is timed with it too.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_build/6_final.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $top_build/6_final.spef
}
puts "wrote $top_build/6_final.spef"

report_top_corners final
report_partition_clocks
report_clock_groups clk final
report_clock_slew [setting TOP_CLOCK_SLEW_PS]
report_tns
report_design_area
report_clock_skew -setup
report_clock_skew -hold

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
