source [file dirname [info script]]/top_setup.tcl
source [file dirname [info script]]/clock_macros.tcl

# The tree is built with the slow corner alone, whose partition view gives
# the insertion delay that the partitions' clock pins are balanced against.
read_db $top_build/3_3_place.odb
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

clock_tree_synthesis -root_buf [setting TOP_CTS_ROOT] -buf_list [setting TOP_CTS_BUFFERS] \
  -sink_clustering_enable -repair_clock_nets {*}[setting TOP_CTS_ARGS]

hang_macro_clocks $sram_pins clk
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The builder balances the clock gates coarsely over this width: the gated
# groups' mean arrivals spread over 110 ps. Each early group is delayed to
# the latest one, in two rounds with the delays measured in between.
report_clock_groups clk built
foreach round {1 2} {
  balance_clock_groups clk [setting TOP_BALANCE_CELL] [setting TOP_BALANCE_STEP_PS]
  estimate_parasitics -placement
  report_clock_groups clk "round $round"
}

# Each partition's clock pin gets a buffer of its own in the channel beside
# it, fed from the tree net whose arrival plus the buffer's and the wire's
# estimated delay comes nearest the top registers' mean arrival less the
# partition's own insertion delay.
set mean [mean_clock_arrival clk]
set inner [view_insertion_delay $::env(STRIP_LIB_SS)]
set target [expr {$mean - $inner}]
puts [format "partition clock target %.1f ps: registers' mean %.1f ps less insertion delay %.1f ps" \
  $target $mean $inner]

set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![ungated_buffer $inst clk]} continue
  set output [$inst findITerm Y]
  set arrival [get_property [get_pins [$output getName]] arrival_max_rise]
  lassign [$output getAvgXY] found x y
  lappend taps [list [$output getNet] $arrival $x $y]
}

set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster [lindex [setting TOP_CTS_BUFFERS] 0]]
set index 0
foreach iterm $strip_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_error 1e30
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set estimate [expr {$arrival + [setting TOP_PARTITION_BUFFER_PS] + $distance * [setting TOP_PARTITION_WIRE_PS_UM]}]
    set error [expr {abs($estimate - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $net
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_partition_$index]
  set net [odb::dbNet_create $block clknet_partition_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$pin_x - round(4.0 * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  puts "partition [[$iterm getInst] getName] clocked from [$best getName]"
  incr index
}
estimate_parasitics -placement
repair_clock_nets

# The builder puts some buffers of the gates' tree over the partitions, the
# farthest 45 um from a row, so they may move further than the default.
detailed_placement -max_displacement {100 60}
check_placement -verbose
global_connect
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_partition_clocks

write_stage 4_1_cts
