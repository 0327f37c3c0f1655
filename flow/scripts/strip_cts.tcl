source [file dirname [info script]]/strip_setup.tcl
source [file dirname [info script]]/strip_corners.tcl
source [file dirname [info script]]/clock_macros.tcl
source [file dirname [info script]]/scan_reorder.tcl
source [file dirname [info script]]/spare_cells.tcl

# The tree is built with the slow corner alone. With SS and FF loaded, the
# builder stops on its dummy loads (CTS-0118).
read_db $strip_build/3_place.odb
read_strip_corners SS
read_sdc $::env(STRIP_SDC)
set_strip_rc
set_dont_use $::env(STRIP_DONT_USE)
estimate_parasitics -placement
set block [ord::get_db_block]

# The macros' clock pins are taken off the clock net while the tree is
# built. The builder would otherwise put them on one tree with the 71 clock
# gates, spread over the whole partition, with 120 ps of slew at the macros.
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "macro clock pins held back: [llength $macro_pins]"

# The builder's dummy loads (about 210 inverters a level) only even out leaf
# loads, and cost hold cells as well (trial strip_nodummy: 196 fewer).
clock_tree_synthesis -root_buf $::env(STRIP_CTS_ROOT) -buf_list $::env(STRIP_CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

hang_macro_clocks $macro_pins clk

# clock nets and gates over the slew limit at SS
set_propagated_clock [all_clocks]
estimate_parasitics -placement
split_clock_nets $::env(STRIP_CLOCK_SPLIT_PS) $::env(STRIP_CLOCK_SPLIT_LOADS)
estimate_parasitics -placement
strengthen_clock_gates $::env(STRIP_CLOCK_SPLIT_PS) $::env(STRIP_CLOCK_GATE_STRONG)

# spare flip-flops are sinks of the tree, and held from here on
hold_spare_flops

set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

# The chains were stitched by location before the tree, so that neighbours
# often hung from different leaf nets and most shift links took a hold
# buffer. Each chain is now ordered leaf group by leaf group.
scan_reorder $::env(SCAN_SYNC_FIRST)

save_strip_stage 4_1_cts
