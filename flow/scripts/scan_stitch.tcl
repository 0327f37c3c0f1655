# the clock port that reaches a net, through buffers, inverters and clock gates
proc scan_clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match ICG* $master_name]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Serpentine order within a band: strips of eight rows, walked left to right
# and right to left in turn, so that each link reaches a near neighbour.
proc scan_order {flops} {
  set strip [expr {round(2.16 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 1 [lsort -index 2 $keyed]]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap entry $sorted {lindex $entry 3}]
}

# Chains by location, one clock domain at a time. The plan lists, for each
# clock port, the index of its first chain on the scan ports and its chain
# count. Chain i runs from in_port[i] through its flip-flops to out_port[i].
proc scan_stitch {plan in_port out_port sync_first_patterns {out_buffer_at last}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

  # scan flip-flops by clock port
  set domains {}
  set roots {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "[$inst getName] is already on a chain"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set key [$clock_net getName]
    if {![dict exists $roots $key]} {
      dict set roots $key [scan_clock_root $clock_net]
    }
    dict lappend domains [dict get $roots $key] $inst
  }
  set planned [lmap {clock first count} $plan {set clock}]
  foreach clock $planned {
    if {![dict exists $domains $clock]} {
      error "no scan flip-flop is clocked from $clock"
    }
  }
  dict for {clock flops} $domains {
    if {$clock ni $planned} {
      error "[llength $flops] scan flip-flops on '$clock' have no chain in the plan"
    }
  }

  foreach {clock first count} $plan {
    # bands of equal count, bottom to top
    set flops [dict get $domains $clock]
    set by_height [lsort -integer -index 0 [lmap inst $flops {list [lindex [$inst getLocation] 1] $inst}]]
    set total [llength $by_height]
    for {set chain 0} {$chain < $count} {incr chain} {
      set start [expr {$chain * $total / $count}]
      set end [expr {($chain + 1) * $total / $count - 1}]
      set members [scan_order [lmap entry [lrange $by_height $start $end] {lindex $entry 1}]]

      # a synchronizer's first stage may not drive the scan output
      for {set moved 0} {$moved < [llength $members]} {incr moved} {
        set name [string map {\\ {}} [[lindex $members end] getName]]
        if {![llength [lmap pattern $sync_first_patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
          break
        }
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
      }
      set last [lindex $members end]

      # the scan input takes a buffer at its pin, as buffer_ports gives the
      # other inputs, so that the chain starts from a known drive
      set index [expr {$first + $chain}]
      set in_bterm [$block findBTerm "$in_port\[$index\]"]
      if {$in_bterm eq "NULL"} {
        error "scan port $in_port\[$index\] is missing"
      }
      set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
      [$in_buffer findITerm A] connect [$in_bterm getNet]
      set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
      [$in_buffer findITerm Y] connect $previous
      set pin_box [$in_bterm getBBox]
      $in_buffer setLocation [$pin_box xMin] [$pin_box yMin]
      $in_buffer setPlacementStatus PLACED

      foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_link_[llength [$block getNets]]"]
          [$inst findITerm QN] connect $previous
        }
      }

      # The scan output gets a net and a buffer of its own after the last
      # flip-flop. Synthesis left it on a constant, which other outputs that
      # read as zero may share, so the port leaves that net and the constant
      # stays with the rest.
      set out_name "$out_port\[$index\]"
      set out_bterm [$block findBTerm $out_name]
      if {$out_bterm eq "NULL"} {
        error "scan port $out_name is missing"
      }
      # the constant net keeps the port's name, which would short the port
      # to the constant in a written netlist
      set constant_net [$out_bterm getNet]
      $out_bterm disconnect
      if {$constant_net ne "NULL" && [$constant_net getName] eq $out_name} {
        $constant_net rename "${out_port}_constant_$index"
      }
      set out_net [odb::dbNet_create $block "scan_out_net_$index"]
      $out_bterm connect $out_net
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net

      # At the top the buffer stands at its port, as the input's does, so
      # that the long wire of a chain that ends far from its port lies
      # between two cells, where slew repair reaches it. Beside the last
      # flip-flop it left 280 um of wire on the port (chain 16, 434 ps in
      # the routed top).
      if {$out_buffer_at eq "port"} {
        set pin_box [$out_bterm getBBox]
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
      } else {
        $buffer setLocation {*}[$last getLocation]
      }
      $buffer setPlacementStatus PLACED

      puts [format "chain %d on %s: %d flip-flops from %s\[%d\] to %s\[%d\]" $index $clock \
        [llength $members] $in_port $index $out_port $index]
    }
  }

  # constants that now drive nothing
  set unused {}
  foreach inst [$block getInsts] {
    if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} continue
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      lappend unused $inst $net
    }
  }
  foreach {inst net} $unused {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
