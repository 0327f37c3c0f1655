# Areas of the gathered groups, each a list of boxes in database units. The
# left column runs from the left edge to the first partition, channel s from
# partition s-1 to partition s above the partitions' lower edge, and the
# bottom strip lies below the partitions right of the column. Where an area
# meets the rows of another area, legalization can push a cell across the
# edge when those rows are full, so the area stops the gathering margin
# short of that edge.
proc gather_areas {} {
  set block [ord::get_db_block]
  set spans {}
  foreach inst [$block getInsts] {
    if {[string match [setting TOP_PARTITION_PATTERN] [$inst getName]]} {
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax] [$box yMin]]
    }
  }
  if {[llength $spans] != 4} {
    error "[llength $spans] partitions found, 4 expected"
  }
  set spans [lsort -integer -index 0 $spans]
  set core [$block getCoreArea]
  set left [lindex $spans 0 0]
  set bottom [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 2}]]
  set margin [dbu [setting TOP_GATHER_MARGIN_UM]]
  set station_patterns [setting TOP_STATION_CELLS]

  set areas {}
  dict set areas left_column patterns \
    [concat [setting TOP_COLUMN_CELLS] [lmap pattern $station_patterns {format $pattern 0}]]
  dict set areas left_column boxes [list \
    [list [$core xMin] $bottom $left [$core yMax]] \
    [list [$core xMin] [$core yMin] [expr {$left - $margin}] $bottom]]
  for {set index 1} {$index < 4} {incr index} {
    set previous [lindex $spans [expr {$index - 1}] 1]
    set next [lindex $spans $index 0]
    dict set areas channel_$index patterns [lmap pattern $station_patterns {format $pattern $index}]
    dict set areas channel_$index boxes [list [list $previous [expr {$bottom + $margin}] $next [$core yMax]]]
  }
  dict set areas bottom_strip patterns [setting TOP_RETURN_CELLS]
  dict set areas bottom_strip boxes [list \
    [list [expr {$left + $margin}] [$core yMin] [$core xMax] [expr {$bottom - $margin}]]]
  return $areas
}

# the region that each area belongs to, as the bus plan counts it, from the
# centre of a cell
proc gather_region {x y} {
  set block [ord::get_db_block]
  set spans {}
  foreach inst [$block getInsts] {
    if {[string match [setting TOP_PARTITION_PATTERN] [$inst getName]]} {
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax] [$box yMin]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set bottom [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 2}]]
  if {$x < [lindex $spans 0 0]} {
    return left_column
  }
  if {$y < $bottom} {
    return bottom_strip
  }
  for {set index 1} {$index < 4} {incr index} {
    if {$x >= [lindex $spans [expr {$index - 1}] 1] && $x < [lindex $spans $index 0]} {
      return channel_$index
    }
  }
  return other
}

proc gather_members {patterns} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        break
      }
    }
  }
  return $members
}

# moves a cell to the nearest point of the boxes at which it fits whole
proc gather_move {inst boxes} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set best {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set box_x [expr {min(max($x, $x1), $x2 - [$master getWidth])}]
    set box_y [expr {min(max($y, $y1), $y2 - [$master getHeight])}]
    set distance [expr {abs($box_x - $x) + abs($box_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $box_x $box_y]
    }
  }
  $inst setLocation [lindex $best 1] [lindex $best 2]
}

proc gather {name areas} {
  set members [gather_members [dict get $areas $name patterns]]
  if {![llength $members]} {
    error "$name gathers no cell of [dict get $areas $name patterns]"
  }
  foreach inst $members {
    gather_move $inst [dict get $areas $name boxes]
  }
  set boxes [lmap box [dict get $areas $name boxes] {
    format "%.3f %.3f %.3f %.3f" {*}[lmap value $box {expr {$value / 1e3}}]
  }]
  puts "gathered [llength $members] cells in $name, [join $boxes {, }] um"
}

# members of each area whose centre lies outside the area's region, as
# {name inst} pairs, with a line for each area
proc gathered_strays {areas} {
  set strays {}
  dict for {name area} $areas {
    set members [gather_members [dict get $area patterns]]
    set out 0
    foreach inst $members {
      set box [$inst getBBox]
      set region [gather_region [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$region ne $name} {
        lappend strays [list $name $inst]
        incr out
      }
    }
    puts "gathered $name: [llength $members] cells, $out out of its region"
    if {![llength $members]} {
      error "$name has no cell of [dict get $area patterns]"
    }
  }
  return $strays
}
