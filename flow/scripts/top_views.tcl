source [file dirname [info script]]/top_setup.tcl
source [file dirname [info script]]/view_limits.tcl

# one corner in the session, so that each view keeps its own clock to output
set corner [string tolower $::env(TOP_VIEW_CORNER)]
read_db $top_build/6_final.odb
read_top_liberty $corner
read_sdc $::env(TOP_HOME)/constraints/clackamas_lde/views.sdc
read_spef $top_build/6_final.spef
set_propagated_clock [all_clocks]
report_clock_latency

# the tree's insertion delay goes into the arcs, the source latency does not
set_clock_latency -source 0 [all_clocks]
set view $top_build/clackamas_lde_$corner.lib
write_timing_model -library_name clackamas_lde_$corner -cell_name clackamas_lde $view.model

# pin limits for the level above, which the timing model leaves out
write_view_limits $view.model $view [design_slew_limit $::env(VIEW_LIMITS_SDC)]
puts "wrote $view"
