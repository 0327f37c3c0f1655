source [file dirname [info script]]/top_setup.tcl
source [file dirname [info script]]/clock_macros.tcl
source [file dirname [info script]]/top_clock.tcl
source [file dirname [info script]]/scan_reorder.tcl
source [file dirname [info script]]/spare_cells.tcl

# The tree is built with the slow corner alone, whose partition view gives
# the insertion delay that the partitions' clock pins are balanced against.
read_db $top_build/3_4_place.odb
load_top_timing ss
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
set db [ord::get_db]

# The SRAMs' and the partitions' clock pins are held back while the tree is
# built. The builder would otherwise balance the partitions' insertion delay
# against the 38 clock gates and all the registers, which gave 520 ps of
# latency and 170 ps of skew.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
set strip_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "fakeram_256x64"} {
    lappend sram_pins $iterm
  } elseif {[$master getName] eq "lde_strip"} {
    lappend strip_pins $iterm
  }
}
foreach iterm [concat $sram_pins $strip_pins] {
  $iterm disconnect
}
puts "sram clock pins held back: [llength $sram_pins]"
puts "partition clock pins held back: [llength $strip_pins]"

# The builder's own tree spans the die and crosses the partitions, whose
# blockages the global router then went around: register groups that the
# builder had balanced within 25 ps spread over 250 ps at global routing. The
# builder therefore builds only the trees inside each region (the column, the
# channels and bins of the bottom strip), below taps on a trunk of its own
# under the partitions, and the trees behind the clock gates.
set port_registers [input_port_registers clk {clk cfg_clk rst_n cfg_rst_n scan_en}]
set tap_nets [build_clock_trunk clk [setting TOP_CTS_ROOT] [setting TOP_CLOCK_TRUNK_Y] \
  [setting TOP_CLOCK_TRUNK_STEP_UM] [setting TOP_CLOCK_BOTTOM_BINS]]
set tree_nets [lmap net $tap_nets {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {$name ne "clk" && [$block findBTerm $name] ne "NULL"} {
      lappend tree_nets [[[$block findBTerm $name] getNet] getName]
    }
  }
}
estimate_parasitics -placement
# no dummy loads, as in the partition
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf [setting TOP_CTS_ROOT] -buf_list [setting TOP_CTS_BUFFERS] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}[setting TOP_CTS_ARGS]

hang_macro_clocks $sram_pins clk
mark_clock_nets clk
isolate_trunk_registers clk [lindex [setting TOP_CTS_BUFFERS] 0]
split_leaf_nets [setting TOP_LEAF_SPLIT_UM]
gather_leaf_buffers [setting TOP_LEAF_GATHER_UM]
buffer_clock_gates [setting TOP_LEAF_GATHER_UM] [setting TOP_BALANCE_CELL]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The builder balances the clock gates coarsely over this width: the gated
# groups' mean arrivals spread over 110 ps. Each early group is delayed to
# the latest one, in two rounds with the delays measured in between.
# The SRAMs, and leaf groups of input port registers alone, are left ahead
# of the others. With all balanced, the input ports missed hold by up to
# 58 ps at FF and the SRAM inputs by up to 46 ps (run top_route_3 before
# repair): an input's minimum delay counts from the mean arrival,
# early-derated, against a late-derated capture, and the SRAM model holds
# its inputs for 50 ps after the edge. The port registers' advance is cut where
# it would take them further than the skew budget from their own mean, which
# sign-off holds to 50 ps.
report_clock_groups clk built
foreach round {1 2} {
  balance_clock_groups_led clk [setting TOP_BALANCE_CELL] [setting TOP_BALANCE_STEP_PS] \
    $port_registers [setting TOP_SRAM_CLOCK_LEAD_PS] [setting TOP_PORT_CLOCK_LEAD_PS] \
    [setting TOP_PORT_SKEW_BUDGET_PS]
  estimate_parasitics -placement
  report_clock_groups clk "round $round"
  report_group_extremes clk 3
}

# Each partition's clock pin gets a buffer of its own in the channel beside
# it, fed from the tree net that suits the partition's insertion delay.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster [lindex [setting TOP_CTS_BUFFERS] 0]]
set index 0
foreach iterm $strip_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_partition_$index]
  set net [odb::dbNet_create $block clknet_partition_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$pin_x - round(4.0 * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  incr index
}
tap_partition_clocks clk ss [view_insertion_delay $::env(STRIP_LIB_SS)] \
  [setting TOP_PARTITION_BUFFER_PS] [setting TOP_PARTITION_WIRE_PS_UM2] [setting TOP_PARTITION_TAP_UM] \
  [lindex [setting TOP_CTS_BUFFERS] 0] [setting TOP_BALANCE_STEP_PS]
estimate_parasitics -placement

# Trunk nets of 110 um with 19 loads reached 280 ps of slew at global
# routing, so long clock wires get repeaters.
repair_clock_nets -max_wire_length [setting TOP_CLOCK_WIRE_UM]
estimate_parasitics -placement
split_clock_nets [setting TOP_CLOCK_SPLIT_PS] [setting TOP_CLOCK_SPLIT_LOADS]
estimate_parasitics -placement
strengthen_clock_gates [setting TOP_CLOCK_SPLIT_PS] [setting TOP_CLOCK_GATE_STRONG]

# The builder puts some buffers of the gates' tree over the partitions, the
# farthest 45 um from a row, so they may move further than the default.
detailed_placement -max_displacement {100 60}
check_placement -verbose
mark_clock_nets clk
global_connect
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_partition_clocks

# The chains were stitched by location before the tree, so that neighbours
# often hung from different leaf nets and most shift links took a hold
# buffer. Each chain is now ordered leaf group by leaf group.
scan_reorder [setting TOP_SCAN_SYNC_FIRST]

# spare flip-flops are sinks of the tree, and held from here on
hold_spare_flops

write_stage 4_1_cts
