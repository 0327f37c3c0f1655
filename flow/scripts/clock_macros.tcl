# true for a tree buffer with only buffers between it and the clock port,
# or that port alone when one is named
proc ungated_buffer {inst {port ""}} {
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [expr {$port eq "" || [[lindex $bterms 0] getName] eq $port}]
    }
    set inst [[$net getFirstOutput] getInst]
  }
  return 0
}

# Each macro whose clock pins were held back from the tree builder gets a
# buffer of its own beside those pins, fed from the net that feeds the leaf
# buffer of the nearest ungated register, so that it is clocked with the
# registers around it.
proc hang_macro_clocks {macro_pins prefix} {
  set block [ord::get_db_block]

  # Macros are taken in order of name. A sorted list of handles follows
  # their memory addresses, which change with the size of the environment,
  # and gave another buffer order and another layout on another host.
  set names [lsort -unique [lmap iterm $macro_pins {[$iterm getInst] getName}]]
  set index 0
  foreach name $names {
    set macro [$block findInst $name]
    set pins {}
    foreach iterm $macro_pins {
      if {[$iterm getInst] eq $macro} {
        lappend pins $iterm
      }
    }
    set x 0
    set y 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / [llength $pins]}]
      set y [expr {$y + $pin_y / [llength $pins]}]
    }

    set nearest ""
    set best 1e30
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      set clock_pin [$inst findITerm CLK]
      set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
      if {$leaf eq "NULL" || ![ungated_buffer $leaf]} continue
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }
    if {$nearest eq ""} {
      error "no ungated register found for [$macro getName]"
    }
    set feed [[$nearest findITerm A] getNet]

    # one buffer a clock pin: a regfile's two clock pins of 25 fF each on
    # one buffer read 64.2 ps at SS
    set pins [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $pins]
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_${prefix}_macro_$index]
      set net [odb::dbNet_create $block clknet_${prefix}_macro_$index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $iterm connect $net
      $buffer setLocation $pin_x $pin_y
      $buffer setPlacementStatus PLACED
      incr index
    }
    puts [format "macro %s clocked from %s, beside leaf %s" [$macro getName] [$feed getName] [$nearest getName]]
  }
}

# Register groups of one clock, each with the pin where the whole group can
# be delayed: a clock gate's clock input, or the input of the leaf buffer or
# macro buffer that drives ungated registers. Returns {key {pin arrivals}}.
proc clock_groups {port} {
  set groups {}
  set entries {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] getName] eq "lde_strip"} continue
    set driver [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set current [$driver getInst]
    set entry [$current findITerm A]
    set root ""
    for {set depth 0} {$depth < 32} {incr depth} {
      if {[string match ICG* [[$current getMaster] getName]]} {
        set input [$current findITerm CLK]
        set entry $input
      } else {
        set input [$current findITerm A]
      }
      if {$input eq "NULL"} break
      set net [$input getNet]
      if {[llength [$net getBTerms]]} {
        set root [[lindex [$net getBTerms] 0] getName]
        break
      }
      set current [[$net getFirstOutput] getInst]
    }
    if {$root ne $port} continue
    set key [$entry getName]
    dict lappend groups $key [get_property $pin arrival_max_rise]
    dict set entries $key $entry
  }
  set result {}
  dict for {key arrivals} $groups {
    lappend result $key [list [dict get $entries $key] $arrivals]
  }
  return $result
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Delay buffers in front of each early group, so that every group's mean
# arrival comes within one step of the latest group's.
proc balance_clock_groups {port cell step_ps} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set groups [clock_groups $port]
  set means {}
  dict for {key group} $groups {
    lappend means [mean [lindex $group 1]]
  }
  set target [tcl::mathfunc::max {*}$means]
  set added 0
  dict for {key group} $groups {
    lassign $group entry arrivals
    set count [expr {int(($target - [mean $arrivals]) / $step_ps + 0.5)}]
    if {$count < 1} continue
    set feed [$entry getNet]
    $entry disconnect
    lassign [$entry getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      set name clkdelay_${port}_[incr ::clock_delay_index]
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set feed $net
      incr added
    }
    $entry connect $feed
  }
  puts [format "balanced %d groups of %s to %.1f ps with %d delay buffers" \
    [dict size $groups] $port $target $added]
}

# spread of the groups' mean arrivals
proc report_clock_groups {port label} {
  set means {}
  set count 0
  dict for {key group} [clock_groups $port] {
    lappend means [mean [lindex $group 1]]
    incr count [llength [lindex $group 1]]
  }
  puts [format "clock groups %s %s: %d groups, %d pins, means %.1f to %.1f ps" $port $label \
    [llength $means] $count [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# A clock net whose slowest pin passes limit_ps at SS on the placement
# estimate gets a second buffer of its driver's cell, fed from the driver's
# input net, which takes the farther half of the loads along the net's long
# side. Both halves keep the same depth, so the groups stay balanced. The
# root of one gated tree (16 pins) read 70 ps at SS on the routed top of
# release 1.2, and the leaf buffers behind the partition's search clock gate
# 64.4 ps on its first routed build with spares. One round only: a second
# one split the new halves again and loaded the nets above them (75.9 ps).
proc split_clock_nets {limit_ps min_loads {prefix split}} {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] < $min_loads} continue
    set worst [clock_net_slew $net]
    if {$worst > $limit_ps} {
      lappend found [list [$net getName] $worst]
    }
  }

  set index 0
  foreach entry [lsort -index 0 $found] {
    lassign $entry name worst
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
    }
    set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set loads [lsort -integer -index $axis [lsort -dictionary -index 2 $loads]]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]

    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_${prefix}_$index]
    set half [odb::dbNet_create $block clknet_${prefix}_$index]
    $half setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $half
    set sum_x 0
    set sum_y 0
    foreach load $moved {
      lassign $load x y inst pin
      [$inst findITerm $pin] disconnect
      [$inst findITerm $pin] connect $half
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $buffer setPlacementStatus PLACED
    puts [format "clock net %s split: %.1f ps at SS, %d of %d loads to %s" $name $worst \
      [llength $moved] [llength $loads] [$buffer getName]]
    incr index
  }
  puts "clock nets split: $index"
}

# slowest input pin of a net at SS
proc clock_net_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
  }
  return $worst
}

# A clock gate whose output net passes limit_ps at SS becomes the stronger
# cell named, of its own flavour. The gate of one top tree drove its root
# buffer and the split's second one at 87.6 ps with ICGx2, and at 48.6 ps
# with ICGx4 (trial top_spares_1).
proc strengthen_clock_gates {limit_ps strong} {
  set db [ord::get_db]
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^ICG[^_]*_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> flavour]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set worst [clock_net_slew $net]
    if {$worst <= $limit_ps} continue
    set master [$db findMaster ${strong}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "no ${strong}_ASAP7_75t_$flavour"
    }
    puts [format "clock gate %s: %.1f ps at SS, now %s" [$inst getName] $worst [$master getName]]
    $inst swapMaster $master
    incr changed
  }
  puts "clock gates strengthened: $changed"
}
