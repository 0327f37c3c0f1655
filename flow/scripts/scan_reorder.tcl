# the scan inputs that a net reaches through buffers, and the chain's output
# buffer if it is among them
proc scan_link_sinks {net out_buffer} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$inst eq $out_buffer} {
        lappend found $iterm
      } elseif {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        }
      } elseif {[regexp {^(BUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# flip-flops of chain index in shift order, traced from its input buffer
proc scan_chain_members {index} {
  set block [ord::get_db_block]
  set in_buffer [$block findInst scan_in_buffer_$index]
  set out_buffer [$block findInst scan_out_buffer_$index]
  if {$out_buffer eq "NULL"} {
    error "chain $index has no scan_out_buffer_$index"
  }
  set members {}
  set seen {}
  set net [[$in_buffer findITerm Y] getNet]
  while {1} {
    set sinks [scan_link_sinks $net $out_buffer]
    if {[llength $sinks] != 1} {
      error "chain $index: net [$net getName] reaches [llength $sinks] scan inputs"
    }
    set inst [[lindex $sinks 0] getInst]
    if {$inst eq $out_buffer} {
      return $members
    }
    if {[dict exists $seen $inst]} {
      error "chain $index loops at [$inst getName]"
    }
    dict set seen $inst 1
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $index stops at [$inst getName], whose QN is open"
    }
  }
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# links between leaf groups and the link wire (um, pin to pin, Manhattan)
# of a chain in the given order
proc scan_chain_links {in_buffer order out_buffer} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set between 0
  set length 0
  set driver [$in_buffer findITerm Y]
  set clock ""
  foreach inst [concat $order [list $out_buffer]] {
    set sink [expr {$inst eq $out_buffer ? [$inst findITerm A] : [$inst findITerm SI]}]
    lassign [$driver getAvgXY] found x1 y1
    lassign [$sink getAvgXY] found x2 y2
    incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$inst ne $out_buffer} {
      set next [[[$inst findITerm CLK] getNet] getName]
      if {$clock ne "" && $next ne $clock} {
        incr between
      }
      set clock $next
      set driver [$inst findITerm QN]
    }
  }
  return [list $between [expr {$length / double($dbu)}]]
}

# Order of the members: the leaf groups one after the other, each entered at
# the member nearest the end of the last, from the input buffer's side, and
# walked by nearest neighbour. The path to the output buffer is then
# shortened by reversing a run within one group or a run of whole groups,
# and by moving a whole group, so that every group stays together and the
# first group stays first.
proc scan_leaf_order {members start end} {
  set groups {}
  set point {}
  set group_of {}
  foreach inst $members {
    set clock [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $clock $inst
    dict set group_of $inst $clock
    dict set point $inst [scan_centre $inst]
  }

  # nearest neighbour, group by group
  set order {}
  set here $start
  while {[dict size $groups]} {
    set best ""
    set best_distance 1e30
    dict for {clock flops} $groups {
      foreach inst $flops {
        set distance [scan_distance $here [dict get $point $inst]]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $clock
          set entry $inst
        }
      }
    }
    set left [dict get $groups $best]
    dict unset groups $best
    set current $entry
    while {1} {
      lappend order $current
      set left [lsearch -all -inline -not -exact $left $current]
      if {![llength $left]} break
      set here [dict get $point $current]
      set nearest ""
      set nearest_distance 1e30
      foreach inst $left {
        set distance [scan_distance $here [dict get $point $inst]]
        if {$distance < $nearest_distance} {
          set nearest_distance $distance
          set nearest $inst
        }
      }
      set current $nearest
    }
    set here [dict get $point $current]
  }

  # 2-opt with the input and output buffers as fixed ends, points offset
  # by one for the start
  set points [concat [list $start] [lmap inst $order {dict get $point $inst}] [list $end]]
  for {set round 0} {$round < 20} {incr round} {
    # within each group
    set improved 1
    while {$improved} {
      set improved 0
      foreach {first last} [scan_group_runs $order $group_of] {
        for {set i $first} {$i < $last} {incr i} {
          for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
            if {[scan_reversal_gain $points $i $j] > 0} {
              lassign [scan_reverse $order $points $i $j] order points
              set improved 1
            }
          }
        }
      }
    }

    # runs of whole groups
    set reversed 0
    set improved 1
    while {$improved} {
      set improved 0
      set runs [scan_group_runs $order $group_of]
      set firsts [lmap {first last} $runs {set first}]
      set lasts [lmap {first last} $runs {set last}]
      foreach first $firsts {
        foreach last $lasts {
          if {$first > 0 && $last > $first && [scan_reversal_gain $points $first $last] > 0} {
            lassign [scan_reverse $order $points $first $last] order points
            set improved 1
            incr reversed
            break
          }
        }
        if {$improved} break
      }
    }

    # whole groups moved between two others
    set moved 0
    set improved 1
    while {$improved} {
      set improved 0
      set runs [scan_group_runs $order $group_of]
      set boundaries [lmap {first last} $runs {set last}]
      foreach {first last} [lrange $runs 2 end] {
        set group_first [lindex $points [expr {$first + 1}]]
        set group_last [lindex $points [expr {$last + 1}]]
        set before [lindex $points $first]
        set after [lindex $points [expr {$last + 2}]]
        set saved [expr {[scan_distance $before $group_first] + [scan_distance $group_last $after] \
          - [scan_distance $before $after]}]
        foreach boundary $boundaries {
          if {$boundary >= $first - 1 && $boundary <= $last} continue
          set left_point [lindex $points [expr {$boundary + 1}]]
          set right_point [lindex $points [expr {$boundary + 2}]]
          set forward [expr {[scan_distance $left_point $group_first] + [scan_distance $group_last $right_point]}]
          set backward [expr {[scan_distance $left_point $group_last] + [scan_distance $group_first $right_point]}]
          set cost [expr {min($forward, $backward) - [scan_distance $left_point $right_point]}]
          if {$saved <= $cost} continue
          set group [lrange $order $first $last]
          if {$backward < $forward} {
            set group [lreverse $group]
          }
          set rest [lreplace $order $first $last]
          set at [expr {$boundary < $first ? $boundary + 1 : $boundary + 1 - [llength $group]}]
          set order [linsert $rest $at {*}$group]
          set points [concat [list $start] [lmap inst $order {dict get $point $inst}] [list $end]]
          set improved 1
          incr moved
          break
        }
        if {$improved} break
      }
    }
    if {!$reversed && !$moved} break
  }
  return $order
}

# first and last index of each group's run in an order
proc scan_group_runs {order group_of} {
  set runs {}
  set first 0
  set count [llength $order]
  for {set i 1} {$i <= $count} {incr i} {
    if {$i == $count || [dict get $group_of [lindex $order $i]] ne [dict get $group_of [lindex $order $first]]} {
      lappend runs $first [expr {$i - 1}]
      set first $i
    }
  }
  return $runs
}

# members i to j reversed, in the order and in its points
proc scan_reverse {order points i j} {
  set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
  incr i
  incr j
  set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
  return [list $order $points]
}

# wire saved by reversing members i to j, with points offset by one
proc scan_reversal_gain {points i j} {
  set before [lindex $points $i]
  set first [lindex $points [expr {$i + 1}]]
  set last [lindex $points [expr {$j + 1}]]
  set after [lindex $points [expr {$j + 2}]]
  return [expr {[scan_distance $before $first] + [scan_distance $last $after] \
    - [scan_distance $before $last] - [scan_distance $first $after]}]
}

# Buffers and nets that drive nothing after a re-order, from the nets that
# fed the old links back towards their drivers. Returns the buffers removed.
proc scan_remove_unloaded {names} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $names]} {
    set name [lindex $names end]
    set names [lrange $names 0 end-1]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads]} continue
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![string match scan_*_buffer_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend names [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# Each chain keeps its flip-flops and ports and is ordered again by the clock
# net on the flip-flops' CLK pins, once the tree exists, so that most shift
# links launch and capture on one leaf net. Links go straight from QN to SI.
# Buffers that served only an old link are removed, and the routing repair
# buffers the long links again.
proc scan_reorder {sync_first_patterns} {
  set block [ord::get_db_block]
  set indices {}
  foreach inst [$block getInsts] {
    if {[regexp {^scan_in_buffer_([0-9]+)$} [$inst getName] -> index]} {
      lappend indices $index
    }
  }
  if {![llength $indices]} {
    error "no scan_in_buffer_N in [$block getName]"
  }

  set removed 0
  foreach index [lsort -integer $indices] {
    set in_buffer [$block findInst scan_in_buffer_$index]
    set out_buffer [$block findInst scan_out_buffer_$index]
    set members [scan_chain_members $index]
    if {![llength $members]} {
      error "chain $index has no flip-flops"
    }
    set order [scan_leaf_order $members [scan_centre $in_buffer] [scan_centre $out_buffer]]
    if {[lsort $order] ne [lsort $members]} {
      error "chain $index lost flip-flops in its new order"
    }

    # a synchronizer's first stage may not drive the scan output
    for {set moved 0} {$moved < [llength $order]} {incr moved} {
      set name [string map {\\ {}} [[lindex $order end] getName]]
      if {![llength [lmap pattern $sync_first_patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
        break
      }
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    lassign [scan_chain_links $in_buffer $members $out_buffer] between_before length_before
    set clocks [lsort -unique [lmap inst $members {[[$inst findITerm CLK] getNet] getName}]]

    # reconnect
    set old_nets {}
    foreach iterm [concat [lmap inst $members {$inst findITerm SI}] [list [$out_buffer findITerm A]]] {
      lappend old_nets [[$iterm getNet] getName]
      $iterm disconnect
    }
    set previous [[$in_buffer findITerm Y] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    [$out_buffer findITerm A] connect $previous
    incr removed [scan_remove_unloaded [lsort -unique $old_nets]]

    if {[scan_chain_members $index] ne $order} {
      error "chain $index does not trace in its new order"
    }
    lassign [scan_chain_links $in_buffer $order $out_buffer] between_after length_after
    puts [format "chain %d re-ordered: %d flip-flops in %d leaf groups, links between groups %d before and %d after, link wire %.0f um before and %.0f um after" \
      $index [llength $order] [llength $clocks] $between_before $between_after $length_before $length_after]
  }
  puts "scan link buffers removed: $removed"
}
