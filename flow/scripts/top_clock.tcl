# true for a register clock pin
proc register_clock_pin {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# The builder puts the leaf buffer of a cluster that surrounds an SRAM on the
# SRAM, and legalization then moves it to the SRAM's edge, up to 55 um from
# its registers. The global router takes leaf nets on the signal layers, so
# such a net ran 110 um on M2 and M3 with a 157 ps slew. Each leaf buffer
# farther than max_um from its registers' centroid goes to the register
# nearest that centroid.
proc gather_leaf_buffers {max_um} {
  set block [ord::get_db_block]
  set limit [dbu $max_um]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} continue
      if {![register_clock_pin $iterm]} {
        set loads {}
        break
      }
      lappend loads $iterm
    }
    if {![llength $loads]} continue

    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    lassign [$output getAvgXY] found x y
    if {abs($x - $centre_x) + abs($y - $centre_y) <= $limit} continue

    set nearest ""
    set best 1e30
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest [$iterm getInst]
      }
    }
    $inst setLocation {*}[$nearest getLocation]
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "leaf buffers moved to their registers: $moved"
}

# Every net of a clock's network gets the clock signal type, through
# buffers, inverters and clock gates. The global router keeps only such nets
# to the clock layers, and the nets of repair_clock_nets had lost the type,
# so that their 100 um wires ran on M4 and M5 with 230 ps of slew.
proc mark_clock_nets {port} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm $port] getNet]]
  set seen {}
  set marked 0
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[$net getSigType] ne "CLOCK"} {
      $net setSigType CLOCK
      incr marked
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set output ""
      if {[regexp {^(BUF|INV|CKINV)} $master] && $pin eq "A"} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  puts "clock nets of $port given the clock type: $marked"
}

# A clock gate is a sink to the global router, so a tree net that reaches
# one is routed on the signal layers. Each gate further than max_um from the
# driver of its clock net gets a buffer of its own beside it, and the tree
# net then reaches only buffers.
proc buffer_clock_gates {max_um cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set limit [dbu $max_um]
  set added 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set input [$inst findITerm CLK]
    set net [$input getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$input getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} continue
    set name clkbuf_gate_[incr ::gate_buffer_index]
    set buffer [odb::dbInst_create $block $master $name]
    set gate_net [odb::dbNet_create $block ${name}_net]
    $gate_net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $gate_net
    $input connect $gate_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "clock gates given a buffer of their own: $added"
}

# The builder hangs a few registers straight on trunk nets. Balancing then
# delays such a register at the trunk buffer's input, and with it every
# register below that buffer (a one-register group moved 150 others by
# 100 ps). Each trunk net's registers get a leaf buffer of their own.
proc isolate_trunk_registers {port cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[register_clock_pin $iterm]} {
        lappend registers $iterm
      } elseif {![string match clkload* [[$iterm getInst] getName]]} {
        incr others
      }
    }
    if {!$others || ![llength $registers]} continue
    set name clkbuf_trunk_leaf_[incr ::trunk_leaf_index]
    set buffer [odb::dbInst_create $block $master $name]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf_net
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $buffer setLocation {*}[[[lindex $registers 0] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "trunk nets with registers given a leaf buffer: $added"
}

# The builder clusters sinks without regard to the partitions between them,
# so one leaf buffer drove the stations of two channels 105 um apart across a
# partition, with 390 ps of slew at global routing. The sinks of each leaf
# net are split where they lie more than gap_um apart in x or y, and every
# further part gets a copy of the leaf buffer fed from the same net.
proc split_leaf_nets {gap_um} {
  set block [ord::get_db_block]
  set gap [dbu $gap_um]
  set added 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set sinks {}
    set leaf 1
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} continue
      if {[register_clock_pin $iterm]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      } elseif {![string match clkload* [[$iterm getInst] getName]]} {
        set leaf 0
      }
    }
    if {!$leaf || [llength $sinks] < 2} continue

    # single-linkage parts, by x and then by y within each
    set parts {}
    foreach axis {1 2} {
      set next {}
      foreach part [expr {$axis == 1 ? [list $sinks] : $parts}] {
        set sorted [lsort -integer -index $axis $part]
        set current [list [lindex $sorted 0]]
        foreach sink [lrange $sorted 1 end] {
          if {[lindex $sink $axis] - [lindex $current end $axis] > $gap} {
            lappend next $current
            set current {}
          }
          lappend current $sink
        }
        lappend next $current
      }
      set parts $next
    }
    if {[llength $parts] < 2} continue

    # the part nearest the buffer keeps it
    lassign [$output getAvgXY] found buffer_x buffer_y
    set ranked {}
    foreach part $parts {
      set distance 1e30
      foreach sink $part {
        set distance [expr {min($distance, abs([lindex $sink 1] - $buffer_x) + abs([lindex $sink 2] - $buffer_y))}]
      }
      lappend ranked [list $distance $part]
    }
    set ranked [lsort -real -index 0 $ranked]
    foreach entry [lrange $ranked 1 end] {
      copy_leaf_buffer $inst [lindex $entry 1]
      incr added
    }
  }
  puts "leaf nets split across gaps of $gap_um um: $added buffers added"
}

# a copy of a leaf buffer, fed from the same net, that takes over the sinks
# given as {iterm x y}, beside the middle one of them
proc copy_leaf_buffer {inst sinks} {
  set block [ord::get_db_block]
  set name [$inst getName]_part[incr ::leaf_part_index]
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $net
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  set middle [lindex $sinks [expr {[llength $sinks] / 2}] 0]
  $copy setLocation {*}[[$middle getInst] getLocation]
  $copy setPlacementStatus PLACED
}

# delay buffers put in front of one group's entry pin
proc delay_clock_group {entry count cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set feed [$entry getNet]
  $entry disconnect
  lassign [$entry getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set name clkdelay_[incr ::clock_delay_index]
    while {[$block findInst $name] ne "NULL"} {
      set name clkdelay_[incr ::clock_delay_index]
    }
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed $net
  }
  $entry connect $feed
}

# Each partition's clock buffer is fed by a tap buffer of its own, fed in
# turn from an ungated tree net. The tap buffer stands at the corner of the
# route, below the partition's buffer on the tree net's line, and neither
# leg may pass max_um, which also keeps a leg from crossing a partition. One
# wire of 110 um from a tap beside the tree net's driver read 87.4 ps of slew
# at SS at the partition's buffer (trial top_spares_1), and a repeater in it
# made that partition 36 ps late. The net is the one whose arrival, with
# both buffers and both legs, comes nearest the registers' mean arrival less
# the partition's insertion delay. A leg's delay grows with the square of
# its length. Nets that reach registers are left out, because the global
# router takes such a leaf net on the signal layers.
proc tap_partition_clocks {port corner insertion_ps buffer_ps wire_ps_um2 max_um cell step_ps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set target [expr {[mean_clock_arrival $port $corner] - $insertion_ps}]
  puts [format "partition clock target %.1f ps: registers' mean less insertion delay %.1f ps" \
    $target $insertion_ps]

  set taps {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_partition_* [$inst getName]] || [string match clkdelay* [$inst getName]]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {[[$inst findITerm A] getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[[$output getNet] getSigType] ne "CLOCK" || ![ungated_buffer $inst $port]} continue
    set leaf 0
    foreach iterm [[$output getNet] getITerms] {
      if {[register_clock_pin $iterm]} {
        set leaf 1
        break
      }
    }
    if {$leaf} continue
    set pin [get_pins [$output getName]]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set arrival [sta::time_sta_ui [dict get $arrivals $port $corner]]
    lassign [$output getAvgXY] found x y
    lappend taps [list [$output getNet] $arrival $x $y]
  }

  foreach buffer [$block getInsts] {
    if {![regexp {^clkbuf_partition_([0-9]+)$} [$buffer getName] -> index]} continue
    lassign [$buffer getLocation] buffer_x buffer_y
    set best ""
    set best_error 1e30
    foreach tap $taps {
      lassign $tap net arrival x y
      set across [expr {abs($x - $buffer_x) / double($dbu)}]
      set up [expr {abs($y - $buffer_y) / double($dbu)}]
      if {$across > $max_um || $up > $max_um} continue
      set estimate [expr {$arrival + 2 * $buffer_ps + $wire_ps_um2 * ($across * $across + $up * $up)}]
      # a late tap cannot be made up, an early one can
      set error [expr {$estimate > $target ? 4 * ($estimate - $target) : $target - $estimate}]
      if {$error < $best_error} {
        set best_error $error
        set best [concat $tap $estimate]
      }
    }
    if {$best eq ""} {
      error "no clock tap with legs within $max_um um of [$buffer getName]"
    }
    lassign $best net arrival x y estimate
    set tap [odb::dbInst_create $block $master clkbuf_partition_tap_$index]
    set tap_net [odb::dbNet_create $block clknet_partition_tap_$index]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tap_net
    [$buffer findITerm A] connect $tap_net
    # the corner rises out of a placement blockage (the PLL keep-out)
    set corner_y $y
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {$buffer_x >= [$box xMin] && $buffer_x <= [$box xMax] && $corner_y >= [$box yMin] && $corner_y <= [$box yMax]} {
        set corner_y [expr {[$box yMax] + 1}]
      }
    }
    $tap setLocation $buffer_x $corner_y
    $tap setPlacementStatus PLACED
    puts [format "partition buffer %s clocked from %s, estimate %.1f ps early" \
      [$buffer getName] [$net getName] [expr {$target - $estimate}]]
  }

  # Delay buffers make up what the partition's clock pin is found early once
  # the taps are in, rounded down. On the estimate alone, one partition got a
  # buffer for 18.1 ps and came out 20 ps late.
  estimate_parasitics -placement
  foreach buffer [$block getInsts] {
    if {![regexp {^clkbuf_partition_[0-9]+$} [$buffer getName]]} continue
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      # reading a property first brings the new pin's arrivals up to date
      set pin [get_pins [$iterm getName]]
      get_property $pin arrival_max_rise
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set early [expr {$target - [sta::time_sta_ui [dict get $arrivals $port $corner]]}]
      set steps [expr {max(int(floor($early / $step_ps)), 0)}]
      if {$steps > 0} {
        delay_clock_group [$buffer findITerm A] $steps [setting TOP_BALANCE_CELL]
      }
      puts [format "partition clock %s %.1f ps early, %d delay buffers" [$iterm getName] $early $steps]
    }
  }
}

# the latest and earliest register groups with their entry pins
proc report_group_extremes {port count} {
  set means {}
  dict for {key group} [clock_groups $port] {
    lappend means [list [mean [lindex $group 1]] $key [llength [lindex $group 1]]]
  }
  set means [lsort -real -index 0 $means]
  foreach entry [concat [lrange $means 0 [expr {$count - 1}]] [lrange $means end-[expr {$count - 1}] end]] {
    puts [format "  clock group %s: %d pins, mean %.1f ps" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
  }
}

# clock pins over a slew limit, from every input on a clock net, and the
# worst nets with their driver and the span of their pins
proc report_clock_slew {limit_ps {listed 10}} {
  set over 0
  set worst {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set net_worst 0
    set net_pin ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max_rise]
      if {$slew > $limit_ps} {
        incr over
      }
      if {$slew > $net_worst} {
        set net_worst $slew
        set net_pin [$iterm getName]
      }
    }
    if {$net_worst > $limit_ps} {
      lappend worst [list $net_worst $net_pin $net]
    }
  }
  puts [format "clock pins over %.0f ps of slew: %d on %d nets" $limit_ps $over [llength $worst]]
  foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 [expr {$listed - 1}]] {
    lassign $entry slew pin net
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set driver [$net getFirstOutput]
    set layers {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict incr layers [[$guide getLayer] getName] [expr {max([$box dx], [$box dy]) / $dbu}]
    }
    puts [format "  clock slew %.1f ps at %s, net %s from %s, %d pins over %.0f x %.0f um, guides (um) %s" $slew $pin \
      [$net getName] [expr {$driver eq "NULL" ? "a port" : [[$driver getInst] getName]}] \
      [llength $xs] $width $height $layers]
  }
}

# The top's own logic lies in the left column, the three channels and the
# bottom strip, which all meet along the bottom strip. The clock is taken
# from the port to the middle of the die along a trunk just under the
# partitions, and from there left and right, with a repeater every step_um.
# Each region gets a tap buffer fed from the nearest repeater, and its sinks
# are moved onto the tap, so that the tree builder builds only trees inside
# regions and no clock wire has to cross a partition. Returns the tap nets.
proc build_clock_trunk {port cell trunk_y step_um bottom_bins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_left [expr {[$core xMin] / double($dbu)}]
  set core_right [expr {[$core xMax] / double($dbu)}]
  set core_top [expr {[$core yMax] / double($dbu)}]

  # partition spans, left to right, and the bottom strip's top
  set spans {}
  set strip_bottom $core_top
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lde_strip"} {
      set box [$inst getBBox]
      lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      set strip_bottom [expr {min($strip_bottom, [$box yMin] / double($dbu))}]
    }
  }
  set spans [lsort -real -index 0 $spans]

  # regions above the bottom strip: the gaps between partitions and the edges
  set regions {}
  set left $core_left
  foreach span $spans {
    if {[lindex $span 0] - $left > 1.0} {
      lappend regions [list $left [lindex $span 0] $strip_bottom $core_top]
    }
    set left [lindex $span 1]
  }
  if {$core_right - $left > 1.0} {
    lappend regions [list $left $core_right $strip_bottom $core_top]
  }
  # and the bottom strip in bins
  set width [expr {($core_right - $core_left) / $bottom_bins}]
  for {set bin 0} {$bin < $bottom_bins} {incr bin} {
    set x1 [expr {$core_left + $bin * $width}]
    lappend regions [list $x1 [expr {$x1 + $width}] 0.0 $strip_bottom]
  }

  # the sinks on the port's net, past a port buffer if there is one
  set net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  }

  # trunk: from the driver of that net to the middle, then both ways
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found start_x start_y
  } else {
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set start_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  }
  set start [expr {$start_x / double($dbu)}]
  set middle [expr {($core_left + $core_right) / 2}]
  set repeaters {}
  set feed $net
  foreach iterm $loads {
    $iterm disconnect
  }
  set index 0
  set points {}
  for {set x [expr {$start + $step_um}]} {$x < $middle} {set x [expr {$x + $step_um}]} {
    lappend points $x
  }
  lappend points $middle
  set centre_net ""
  foreach x $points {
    set name clkbuf_trunk_[incr index]
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $out
    $buffer setLocation [dbu $x] [dbu $trunk_y]
    $buffer setPlacementStatus PLACED
    lappend repeaters [list $x $out]
    set feed $out
  }
  set centre_net $feed
  foreach direction {-1 1} {
    set feed $centre_net
    set limit [expr {$direction < 0 ? $core_left + 2.0 : $core_right - 2.0}]
    for {set x [expr {$middle + $direction * $step_um}]} \
        {($direction < 0 && $x > $limit) || ($direction > 0 && $x < $limit)} \
        {set x [expr {$x + $direction * $step_um}]} {
      set name clkbuf_trunk_[incr index]
      set buffer [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $out
      $buffer setLocation [dbu $x] [dbu $trunk_y]
      $buffer setPlacementStatus PLACED
      lappend repeaters [list $x $out]
      set feed $out
    }
  }

  # one tap a region with sinks, at the region's sinks' centre, fed from the
  # repeater nearest that centre along the trunk (the trunk as it leaves the
  # middle, not the run from the port)
  set members {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set chosen ""
    for {set region 0} {$region < [llength $regions]} {incr region} {
      lassign [lindex $regions $region] x1 x2 y1 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set chosen $region
        break
      }
    }
    if {$chosen eq ""} {
      error "clock sink [$iterm getName] at $x $y lies in no region"
    }
    dict lappend members $chosen [list $iterm $x $y]
  }
  set branch_repeaters [lrange $repeaters [llength $points] end]
  lappend branch_repeaters [lindex $repeaters [expr {[llength $points] - 1}]]
  set taps {}
  dict for {region sinks} $members {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set centre_x [expr {$sum_x / [llength $sinks]}]
    set centre_y [expr {$sum_y / [llength $sinks]}]
    set best ""
    set best_distance 1e30
    foreach repeater $branch_repeaters {
      set distance [expr {abs([lindex $repeater 0] - $centre_x)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [lindex $repeater 1]
      }
    }
    set name clkbuf_region_$region
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $out
    foreach sink $sinks {
      [lindex $sink 0] connect $out
    }
    $buffer setLocation [dbu $centre_x] [dbu $centre_y]
    $buffer setPlacementStatus PLACED
    lappend taps $out
    puts [format "clock region %d: %d sinks, tap at %.1f %.1f" $region [llength $sinks] $centre_x $centre_y]
  }
  puts "clock trunk: [llength $repeaters] repeaters, [llength $taps] region taps"
  return $taps
}

# Registers that capture an input port through buffers only, on the clock
# port's own net. The port budgets count from the registers' mean arrival,
# so a leaf group of these alone is left ahead of the others.
proc input_port_registers {port skip} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $port] getNet]
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set name [$bterm getName]
    if {[lsearch -exact $skip $name] >= 0 || [$bterm getNet] eq "NULL"} continue
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          lappend pending [[$inst findITerm Y] getNet]
        } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] in {D SI}} {
          set clock [[$inst findITerm CLK] getNet]
          if {$clock eq $clock_net} {
            dict set found [$inst getName] $name
          }
        }
      }
    }
  }
  puts "input port registers on $port: [dict size $found]"
  return $found
}

# lead (ps) of a register group over the latest group: SRAM clock buffers,
# and leaf buffers that drive only input port registers
proc group_lead {entry port_registers sram_lead port_lead} {
  set inst [$entry getInst]
  if {[string match clkbuf_*_macro_* [$inst getName]]} {
    return $sram_lead
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set sinks 0
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    if {![dict exists $port_registers [[$iterm getInst] getName]]} {
      return 0
    }
    incr sinks
  }
  return [expr {$sinks ? $port_lead : 0}]
}

# Delay buffers in front of each early group, so that every group's mean
# arrival comes within one step of the latest group's less its lead.
proc balance_clock_groups_led {port cell step_ps port_registers sram_lead port_lead skew_ps} {
  # the target is the latest group without a lead, since a late SRAM raised
  # every other group by 21 ps when the leads counted towards it
  set groups [clock_groups $port]
  set means {}
  set led_registers 0
  dict for {key group} $groups {
    lassign $group entry arrivals
    if {[group_lead $entry $port_registers $sram_lead $port_lead] == 0} {
      lappend means [mean $arrivals]
    } elseif {[group_lead $entry $port_registers 0 $port_lead] > 0} {
      incr led_registers [llength $arrivals]
    }
  }
  set target [tcl::mathfunc::max {*}$means]

  # Advanced port registers stand advance x (others / all) before the mean
  # of the port registers, and the others advance x (advanced / all) after
  # it, so the advance is cut until both stay within skew_ps of the mean.
  set all_registers [dict size $port_registers]
  set larger [expr {max($led_registers, $all_registers - $led_registers)}]
  if {$larger} {
    set port_lead [expr {min($port_lead, $skew_ps * $all_registers / double($larger))}]
  }
  puts [format "port registers led: %d of %d, lead %.1f ps" $led_registers $all_registers $port_lead]
  set added 0
  set led 0
  dict for {key group} $groups {
    lassign $group entry arrivals
    set lead [group_lead $entry $port_registers $sram_lead $port_lead]
    if {$lead > 0} {
      incr led
    }
    set count [expr {int(($target - $lead - [mean $arrivals]) / $step_ps + 0.5)}]
    if {$count < 1} continue
    delay_clock_group $entry $count $cell
    incr added $count
  }
  puts [format "balanced %d groups of %s to %.1f ps with %d delay buffers, %d groups led" \
    [dict size $groups] $port $target $added $led]
}
