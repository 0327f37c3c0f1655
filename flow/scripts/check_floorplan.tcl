set failures 0

# an error inside a rule, such as a missing setting, fails that rule
proc rule {name body} {
  global failures
  if {[catch {uplevel 1 $body} result] == 1} {
    set ok 0
    set detail "input: $result"
  } else {
    lassign $result ok detail
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr failures
  }
}

# plain assignments of make files; rules and recipes are left alone
proc read_settings {paths} {
  set settings {}
  foreach path $paths {
    set file [open $path]
    while {[gets $file line] >= 0} {
      if {[regexp {^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?:\?=|:=|=)\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
      }
    }
    close $file
  }
  return $settings
}

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "setting $name is missing"
  }
  set value [dict get $settings $name]
  if {[string first {$(} $value] >= 0} {
    error "setting $name = $value refers to make variables"
  }
  return $value
}

proc layer_number {name} {
  if {![regexp {^M([1-9])$} $name -> number]} {
    error "'$name' is not a metal layer"
  }
  return $number
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

# the die edge that a port's pin lies on
proc pin_side {bterm} {
  global die
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return none
  }
  set box [[lindex $pins 0] getBBox]
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box xMax] == [$die xMax]} { return right }
  if {[$box yMin] == [$die yMin]} { return bottom }
  if {[$box yMax] == [$die yMax]} { return top }
  return inside
}

# the edge that the pins of an sram face; all of them have their pins on the
# left edge when upright (R0)
proc pin_edge {orient} {
  dict get {R0 left MX left MY right R180 right R90 bottom MXR90 top R270 top MYR90 bottom} $orient
}

# Chains traced back from each scan output port, one driver at a time:
# through buffers and inverters, from a scan flip-flop's QN to its SI, and
# across a partition from its scan output pin to the scan input pin of the
# same chain, until a scan input port drives the net. The result is a list
# of {input output flops partitions} for every chain that arrives.
proc trace_chains {block} {
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![string match {scan_out\[*\]} [$bterm getName]]} continue
    set net [$bterm getNet]
    set flops 0
    set partitions 0
    for {set steps 0} {$net ne "NULL" && $steps < 100000} {incr steps} {
      set source ""
      foreach driver [$net getBTerms] {
        if {[$driver getIoType] eq "INPUT"} {
          set source [$driver getName]
        }
      }
      if {$source ne ""} {
        if {[string match {scan_in\[*\]} $source]} {
          lappend chains [list $source [$bterm getName] $flops $partitions]
        }
        break
      }
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "QN"} {
          incr flops
          set next [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          set next [[$inst findITerm A] getNet]
        } elseif {$master eq "lde_strip" && [regexp {^scan_out(\[[0-9]+\])$} $pin -> bit]} {
          incr partitions
          set next [[$inst findITerm "scan_in$bit"] getNet]
        }
      }
      set net $next
    }
  }
  return $chains
}

foreach name {CHECK_DB CHECK_SETTINGS} {
  if {![info exists ::env($name)]} {
    puts "FAIL input: $name is not set"
    exit 1
  }
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
  puts "FAIL input: $::env(CHECK_DB) can't be read: $message"
  exit 1
}
if {[catch {read_settings $::env(CHECK_SETTINGS)} settings]} {
  puts "FAIL input: $settings"
  exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set level [$block getName]
if {$level ni {lde_strip clackamas_lde}} {
  puts "FAIL input: $level is neither lde_strip nor clackamas_lde"
  exit 1
}
set tolerance [expr {round(0.5 * $dbu)}]
puts "checking $level in $::env(CHECK_DB)"

# pll keep-out of the top with its halo, centred on the bottom edge
set keepout_width 40.0
set keepout_height 30.0
set keepout_halo 5.0
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set keepout [list \
  [expr {$centre - round(($keepout_width / 2 + $keepout_halo) * $dbu)}] \
  [$die yMin] \
  [expr {$centre + round(($keepout_width / 2 + $keepout_halo) * $dbu)}] \
  [expr {[$die yMin] + round(($keepout_height + $keepout_halo) * $dbu)}]]

rule utilization {
  if {$level eq "lde_strip"} {
    # cells and macros over the core, which starts at 52 %
    set low 52.0
    set high 72.0
    set used 0.0
    foreach inst [$block getInsts] {
      if {[string match FILLER* [[$inst getMaster] getName]]} continue
      set box [$inst getBBox]
      set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
    }
    set core [$block getCoreArea]
    set free [expr {[um [$core dx]] * [um [$core dy]]}]
  } else {
    # the top's own cells over the area that partitions, srams and the
    # keep-out leave
    set low 5.0
    set high 60.0
    set used 0.0
    set taken 0.0
    foreach inst [$block getInsts] {
      if {[string match FILLER* [[$inst getMaster] getName]]} continue
      set box [$inst getBBox]
      set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
      if {[[$inst getMaster] isBlock]} {
        set taken [expr {$taken + $area}]
      } else {
        set used [expr {$used + $area}]
      }
    }
    lassign $keepout x1 y1 x2 y2
    set taken [expr {$taken + [um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
    set core [$block getCoreArea]
    set free [expr {[um [$core dx]] * [um [$core dy]] - $taken}]
  }
  set percent [expr {100.0 * $used / $free}]
  list [expr {$percent >= $low && $percent <= $high}] \
    [format "%.1f %% of %.0f um2, range %.0f to %.0f %%" $percent $free $low $high]
}

rule keepout {
  if {$level eq "lde_strip"} {
    return [list 1 "not applicable to the partition"]
  }
  lassign $keepout x1 y1 x2 y2
  set found {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
      lappend found "cell [$inst getName]"
    }
  }
  set top_blocked [layer_number M7]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[regexp {^M([1-9])$} $layer -> number] && $number <= $top_blocked &&
            [overlaps $box $x1 $y1 $x2 $y2]} {
          lappend found "pin [$bterm getName] on $layer"
        }
      }
    }
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          set layer [[$path_shape cget -layer] getName]
          if {![$shape isVia] && [regexp {^M([1-9])$} $layer -> number] &&
              $number <= $top_blocked && [overlaps $shape $x1 $y1 $x2 $y2]} {
            lappend found "wire of [$net getName] on $layer"
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {[regexp {^M([1-9])$} $layer -> number] && $number <= $top_blocked &&
            [overlaps $box $x1 $y1 $x2 $y2]} {
          lappend found "special wire of [$net getName] on $layer"
          break
        }
      }
    }
  }

  # the blockages must stay for the stages after this one
  set placement 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x1 && [$box yMin] <= $y1 &&
        [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      set placement 1
    }
  }
  if {!$placement} {
    lappend found "no placement blockage covers it"
  }
  set routed {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      lappend routed [[$box getTechLayer] getName]
    }
  }
  for {set number 1} {$number <= $top_blocked} {incr number} {
    if {"M$number" ni $routed} {
      lappend found "no routing blockage on M$number"
    }
  }
  list [expr {![llength $found]}] [format "%.1f %.1f %.1f %.1f um%s" \
    [um $x1] [um $y1] [um $x2] [um $y2] \
    [expr {[llength $found] ? ": [join [lrange $found 0 4] {, }]" : ", clear"}]]
}

rule pin_sides {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {$level eq "lde_strip"} {
      set planned [expr {[$bterm getIoType] eq "INPUT" ? "left" : "bottom"}]
    } elseif {[string match map_* $name]} {
      set planned right
    } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain] && $chain < 16} {
      # partition chains under their partition, for the func-mode budget
      set planned bottom
    } elseif {[regexp {^(pix_|cfg_|scan_|clk$|rst_n$)} $name]} {
      set planned left
    } else {
      set planned "no side in the plan"
    }
    set side [pin_side $bterm]
    if {$side ne $planned} {
      lappend wrong "$name on $side, planned $planned"
    }
    incr count
  }
  list [expr {![llength $wrong]}] [expr {[llength $wrong] ?
    "[llength $wrong] of $count: [join [lrange $wrong 0 4] {, }]" : "$count ports"}]
}

rule macros {
  set wrong {}
  set count 0
  if {$level eq "clackamas_lde"} {
    # partitions upright along the top edge in index order
    set partitions {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "lde_strip"} continue
      set box [$inst getBBox]
      if {[$inst getOrient] ne "R0"} {
        lappend wrong "[$inst getName] is [$inst getOrient]"
      }
      if {abs([$box yMax] - [$die yMax]) > $tolerance} {
        lappend wrong "[$inst getName] is off the top edge"
      }
      lappend partitions [list [$box xMin] [$inst getName]]
      incr count
    }
    set names [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
    if {$names ne {u_strip0 u_strip1 u_strip2 u_strip3}} {
      lappend wrong "partitions from the left are $names"
    }

    # srams on the bottom edge right of the keep-out, in the planned order and
    # orientation, so that the output buffers are nearest the right edge
    set plan [setting TOP_SRAM_PLAN]
    set srams {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
      set box [$inst getBBox]
      set name [$inst getName]
      set orient [$inst getOrient]
      if {[pin_edge $orient] ni {left right}} {
        lappend wrong "$name is $orient, not upright"
      }
      if {abs([$box yMin] - [$die yMin]) > $tolerance} {
        lappend wrong "$name is off the bottom edge"
      }
      if {[$box xMin] < [lindex $keepout 2]} {
        lappend wrong "$name is left of the keep-out"
      }
      set position -1
      set index 0
      foreach {pattern planned} $plan {
        if {[string match $pattern $name]} {
          set position $index
          if {$orient ne $planned} {
            lappend wrong "$name is $orient, planned $planned"
          }
        }
        incr index
      }
      if {$position < 0} {
        lappend wrong "$name has no place in the plan"
      }
      lappend srams [list [$box xMin] $position $name]
      incr count
    }
    set order [lmap entry [lsort -integer -index 0 $srams] {lindex $entry 1}]
    if {$order ne [lsort -integer $order] || [llength $srams] != [llength $plan] / 2} {
      lappend wrong "srams from the left are [lmap entry [lsort -integer -index 0 $srams] {lindex $entry 2}]"
    }
  } else {
    # histogram macros on their planned side edge, pins facing the middle
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set name [string map {\\ {}} [$inst getName]]
      set box [$inst getBBox]
      set edge ""
      foreach side {left right} key {STRIP_MACROS_LEFT STRIP_MACROS_RIGHT} {
        if {[regexp -- [setting $key] $name]} {
          set edge $side
        }
      }
      if {$edge eq ""} {
        lappend wrong "$name has no edge in the plan"
      } elseif {$edge eq "left" && abs([$box xMin] - [$core xMin]) > $tolerance} {
        lappend wrong "$name is off the left edge"
      } elseif {$edge eq "right" && abs([$box xMax] - [$core xMax]) > $tolerance} {
        lappend wrong "$name is off the right edge"
      }
      set facing [pin_edge [$inst getOrient]]
      if {$edge ne "" && ($facing eq $edge || $facing ni {left right})} {
        lappend wrong "$name is [$inst getOrient], pins facing $facing"
      }
      incr count
    }
  }
  list [expr {![llength $wrong]}] [expr {[llength $wrong] ?
    "[join [lrange $wrong 0 4] {, }]" : "$count macros as planned"}]
}

rule channels {
  if {$level eq "lde_strip"} {
    return [list 1 "not applicable to the partition"]
  }
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lde_strip"} {
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set widths {}
  set ok [expr {[llength $spans] == 4}]
  foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
    set width [um [expr {[lindex $right 0] - [lindex $left 1]}]]
    lappend widths [format %.3f $width]
    if {$width < 0 || $width > 12.0} {
      set ok 0
    }
  }
  list $ok "widths $widths um, at most 12 um"
}

rule routing_layers {
  if {$level eq "lde_strip"} {
    set range [setting STRIP_SIGNAL_LAYERS]
    if {![regexp {^M[1-9]-(M[1-9])$} $range -> top_layer]} {
      error "STRIP_SIGNAL_LAYERS = $range is not a range such as M2-M5"
    }
    set highest [layer_number $top_layer]
    list [expr {$highest <= 5}] "STRIP_SIGNAL_LAYERS $range, at most M5"
  } else {
    set highest [layer_number [setting MAX_ROUTING_LAYER]]
    set over [setting TOP_OVER_PARTITION_LAYERS]
    set ok [expr {$highest <= 7 && [llength $over] > 0}]
    foreach layer $over {
      if {[layer_number $layer] < 6 || [layer_number $layer] > 7} {
        set ok 0
      }
    }
    list $ok "MAX_ROUTING_LAYER M$highest, at most M7, over partitions $over, only M6 and M7"
  }
}

rule scan_chains {
  set own 0
  set through 0
  foreach chain [trace_chains $block] {
    lassign $chain input output flops partitions
    # chain k runs from scan_in[k] to scan_out[k], on nets of its own
    if {[string range $input 7 end] ne [string range $output 8 end]} continue
    if {$flops > 0 && $partitions == 0} {
      incr own
    } elseif {$flops == 0 && $partitions == 1} {
      incr through
    }
  }
  set expected [expr {$level eq "lde_strip" ? 4 : 5}]
  if {$level eq "lde_strip"} {
    list [expr {$own == $expected}] "$own chains, expected $expected"
  } else {
    list [expr {$own == $expected && $through == 16}] \
      "$own chains through the top's flip-flops, expected $expected, and $through through partitions, expected 16"
  }
}

rule slvt {
  # standard cells of the level, taps, fill and macros aside
  set total 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr total
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  if {!$total} {
    error "no standard cells"
  }
  set percent [expr {100.0 * $slvt / $total}]
  list [expr {$percent <= 25.0}] [format "%d of %d cells SLVT, %.1f %%, at most 25 %%" $slvt $total $percent]
}

# Spare clusters against the level's plan: the mix of every cluster with its
# one tie cell, supplies, inputs on the cluster's tie net, the flip-flop
# clocked from the ungated clk tree, dont_touch on spare gates and tie nets,
# none in the keep-out or a channel, and every register within reach of a
# cluster.
rule spares {
  set prefix [expr {$level eq "lde_strip" ? "STRIP" : "TOP"}]
  set mix [setting ${prefix}_SPARE_MIX]
  set tie [setting ${prefix}_SPARE_TIE]
  set flavour [setting ${prefix}_SPARE_FLAVOUR]
  set planned_clusters [setting ${prefix}_SPARE_CLUSTERS]
  set reach [setting ${prefix}_SPARE_REACH]
  if {[llength $mix] % 2 || ![string is integer -strict $planned_clusters] || ![string is double -strict $reach]} {
    error "${prefix}_SPARE_MIX, ${prefix}_SPARE_CLUSTERS or ${prefix}_SPARE_REACH is not as planned"
  }
  set plan [dict create $tie 1]
  foreach {kind count} $mix {
    if {![string is integer -strict $count]} {
      error "${prefix}_SPARE_MIX gives $kind the count $count"
    }
    dict incr plan $kind $count
  }
  set wrong {}

  # spares by name and master
  set members {}
  set totals {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^spare_([0-9][0-9])_(tie|([a-z0-9]+)_[0-9]+)$} $name -> cluster suffix named]
        || ![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} $master -> kind cell_flavour]} {
      lappend wrong "$name ($master) is not named as a spare"
      continue
    }
    if {($suffix eq "tie" && $kind ne $tie) || ($suffix ne "tie" && [string tolower $kind] ne $named)} {
      lappend wrong "$name is $master"
    }
    if {$cell_flavour ne $flavour} {
      lappend wrong "$name is $master, planned flavour $flavour"
    }
    if {![$inst isPlaced]} {
      lappend wrong "$name is not placed"
    }
    dict lappend members $cluster $inst
    dict incr totals $kind
  }

  # the mix of each cluster
  set clusters [lsort [dict keys $members]]
  set numbered {}
  for {set index 0} {$index < $planned_clusters} {incr index} {
    lappend numbered [format %02d $index]
  }
  if {$clusters ne $numbered} {
    lappend wrong "[llength $clusters] clusters, planned $planned_clusters (spare_00 to spare_[lindex $numbered end])"
  }
  dict for {cluster insts} $members {
    set counts {}
    foreach inst $insts {
      regexp {^(.+)_ASAP7_75t_} [[$inst getMaster] getName] -> kind
      dict incr counts $kind
    }
    dict for {kind count} $plan {
      set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      if {$found != $count} {
        lappend wrong "spare_$cluster has $found $kind, planned $count"
      }
    }
    dict for {kind count} $counts {
      if {![dict exists $plan $kind]} {
        lappend wrong "spare_$cluster has $count $kind, not in the plan"
      }
    }
  }

  # connections and dont_touch
  dict for {cluster insts} $members {
    set tie_net [$block findNet spare_${cluster}_tie_lo]
    if {$tie_net eq "NULL"} {
      lappend wrong "spare_$cluster has no net spare_${cluster}_tie_lo"
      continue
    }
    if {![$tie_net isDoNotTouch]} {
      lappend wrong "spare_${cluster}_tie_lo is not dont_touch"
    }
    set tie_drivers {}
    foreach inst $insts {
      if {[string match *_tie [$inst getName]]} {
        lappend tie_drivers {*}[lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      }
    }
    foreach iterm [$tie_net getITerms] {
      if {[lsearch -exact $insts [$iterm getInst]] < 0} {
        lappend wrong "spare_${cluster}_tie_lo reaches [$iterm getName]"
      } elseif {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "${tie}_ASAP7_75t_$flavour"} {
        lappend wrong "spare_${cluster}_tie_lo is driven by [$iterm getName]"
      }
    }
    foreach inst $insts {
      set flop [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
      if {!$flop && ![$inst isDoNotTouch]} {
        lappend wrong "[$inst getName] is not dont_touch"
      }
      # a spare that an ECO has used drives a net, and its inputs are its own
      set used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $iterm ni $tie_drivers} {
          set used 1
        }
      }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          if {$net eq "NULL"} {
            lappend wrong "[$iterm getName] has no supply"
          }
          continue
        }
        if {![$iterm isInputSignal] && $iterm ni $tie_drivers} continue
        if {$used && !($flop && $pin eq "CLK")} continue
        if {$flop && $pin eq "CLK"} {
          # back through buffers and inverters to the clk port
          set root ""
          for {set steps 0} {$net ne "NULL" && $steps < 100} {incr steps} {
            set port [lsearch -inline -exact [lmap bterm [$net getBTerms] {$bterm getName}] clk]
            if {$port ne ""} {
              set root $port
              break
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
              set root [expr {$driver eq "NULL" ? "no driver" : [[[$driver getInst] getMaster] getName]}]
              break
            }
            set net [[[$driver getInst] findITerm A] getNet]
          }
          if {$root ne "clk"} {
            lappend wrong "[$iterm getName] is not on the ungated clk tree ([expr {$net eq "NULL" ? "open" : $root}])"
          }
        } elseif {$net eq "NULL" || $net ne $tie_net} {
          lappend wrong "[$iterm getName] is [expr {$net eq "NULL" ? "open" : "on [$net getName]"}]"
        }
      }
    }
  }

  # clear of the keep-out and the channels between partitions
  set channels {}
  if {$level eq "clackamas_lde"} {
    set forbidden [list "the pll keep-out" $keepout]
    set spans {}
    set partition_bottom [$die yMax]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "lde_strip"} {
        set box [$inst getBBox]
        lappend spans [list [$box xMin] [$box xMax]]
        set partition_bottom [expr {min($partition_bottom, [$box yMin])}]
      }
    }
    set spans [lsort -integer -index 0 $spans]
    foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
      lappend forbidden "a channel" [list [lindex $left 1] $partition_bottom [lindex $right 0] [$die yMax]]
      lappend channels [list [lindex $left 1] $partition_bottom [lindex $right 0] [$die yMax]]
    }
    dict for {cluster insts} $members {
      foreach inst $insts {
        foreach {place box} $forbidden {
          if {[overlaps [$inst getBBox] {*}$box]} {
            lappend wrong "[$inst getName] is in $place"
          }
        }
      }
    }
  }

  # every register within reach of a cluster's centre
  set centres {}
  dict for {cluster insts} $members {
    set x1 {}
    set y1 {}
    set x2 {}
    set y2 {}
    foreach inst $insts {
      set box [$inst getBBox]
      lappend x1 [$box xMin]
      lappend y1 [$box yMin]
      lappend x2 [$box xMax]
      lappend y2 [$box yMax]
    }
    lappend centres [list [expr {([tcl::mathfunc::min {*}$x1] + [tcl::mathfunc::max {*}$x2]) / 2.0}] \
                          [expr {([tcl::mathfunc::min {*}$y1] + [tcl::mathfunc::max {*}$y2]) / 2.0}] spare_$cluster]
  }
  # the stations in the channels, where no spare may go, have a reach of
  # their own
  set channel_reach $reach
  if {[llength $channels]} {
    set channel_reach [setting ${prefix}_SPARE_CHANNEL_REACH]
  }
  set worst -1
  set worst_register ""
  set channel_worst -1
  set channel_register ""
  set registers 0
  if {[llength $centres]} {
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set nearest ""
      foreach centre $centres {
        lassign $centre centre_x centre_y cluster
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set nearest_cluster $cluster
        }
      }
      set in_channel 0
      foreach channel $channels {
        lassign $channel channel_x1 channel_y1 channel_x2 channel_y2
        if {$x >= $channel_x1 && $x <= $channel_x2 && $y >= $channel_y1 && $y <= $channel_y2} {
          set in_channel 1
        }
      }
      if {$in_channel} {
        if {$nearest > $channel_worst} {
          set channel_worst $nearest
          set channel_register "[$inst getName] (nearest $nearest_cluster)"
        }
      } elseif {$nearest > $worst} {
        set worst $nearest
        set worst_register "[$inst getName] (nearest $nearest_cluster)"
      }
      incr registers
    }
  }
  if {!$registers} {
    lappend wrong "no register measured against a cluster"
  } elseif {[um $worst] > $reach} {
    lappend wrong [format "register %s is %.1f um from a cluster, reach %g um" $worst_register [um $worst] $reach]
  }
  if {$channel_worst >= 0 && [um $channel_worst] > $channel_reach} {
    lappend wrong [format "channel register %s is %.1f um from a cluster, reach %g um" $channel_register \
      [um $channel_worst] $channel_reach]
  }

  set kinds [join [lmap kind [dict keys $plan] {
    format "%s %d" $kind [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0}]}] ", "]
  set cells [tcl::mathop::+ 0 {*}[dict values $totals]]
  set summary [format "%d spare cells in %d clusters (%s); worst of %d registers %.1f um from a cluster, reach %g um, at %s" \
    $cells [llength $clusters] $kinds $registers [um [expr {max($worst, 0)}]] $reach $worst_register]
  if {$channel_worst >= 0} {
    append summary [format "; in the channels %.1f um, reach %g um, at %s" [um $channel_worst] $channel_reach $channel_register]
  }
  if {[llength $wrong] > 5} {
    set wrong [concat [lrange $wrong 0 4] [list "[expr {[llength $wrong] - 5}] more"]]
  }
  list [expr {![llength $wrong]}] [expr {[llength $wrong] ? "[join $wrong {, }]; $summary" : $summary}]
}

if {$failures} {
  puts "floorplan check of $level: $failures rules failed"
  exit 1
}
puts "floorplan check of $level: every rule passed"
