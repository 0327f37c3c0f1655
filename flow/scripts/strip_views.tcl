source [file dirname [info script]]/strip_setup.tcl
source [file dirname [info script]]/strip_corners.tcl
source [file dirname [info script]]/view_limits.tcl

# one corner in the session, so that each view keeps its own clock to output
set corner [string toupper $::env(STRIP_VIEW_CORNER)]
read_db $strip_build/6_final.odb
read_strip_corners $corner
read_sdc $::env(STRIP_VIEW_SDC)
read_spef $strip_build/6_final.spef
set_propagated_clock [all_clocks]
report_clock_pin_slew $corner
report_clock_latency

# the tree's insertion delay goes into the arcs, the source latency does not
set_clock_latency -source 0 [all_clocks]
set view $strip_build/lde_strip_[string tolower $corner].lib
write_timing_model -library_name lde_strip_[string tolower $corner] -cell_name lde_strip $view.model

# pin limits for the level above, which the timing model leaves out
write_view_limits $view.model $view [design_slew_limit $::env(VIEW_LIMITS_SDC)]
puts "wrote $view"
