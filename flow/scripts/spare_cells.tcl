# Spare cells in clusters: every input on the cluster's tie-low net, except
# the flip-flop's clock, which joins the ungated clock net so that the tree
# builder makes it a sink. Outputs stay open. Cluster names follow the order
# of their points, and the points follow the plan, never the order of the
# database, so that every host builds the same clusters.

proc spare_box_overlaps {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
      return 1
    }
  }
  return 0
}

proc spare_is_flop {master} {
  return [regexp {^(SDF|DFF)} [$master getName]]
}

# places where no spare may go: macros and partitions with their halo, the
# placement blockages, and any box given (channels), all in dbu
proc spare_obstacles {halo_um extra_boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($halo_um * $dbu)}]
  set boxes $extra_boxes
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# masters of one cluster in placement order, with the tie cell first
proc spare_masters {mix flavour tie} {
  set db [ord::get_db]
  set masters {}
  foreach {kind count} [concat [list $tie 1] $mix] {
    set master [$db findMaster ${kind}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "spare cell ${kind}_ASAP7_75t_$flavour is not in the database"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend masters [list $kind $index $master]
    }
  }
  return $masters
}

# The cluster takes two rows. Its lower left corner is the free place
# nearest to the point, on the site grid, searched outwards in rings.
proc spare_cluster_origin {x y width obstacles rows search_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set step [expr {8 * $site_width}]
  set reach [expr {round($search_um * $dbu)}]
  set best {}
  set best_distance {}
  for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy $row_height} {
    for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $step} {
      set distance [expr {abs($dx) + abs($dy)}]
      if {$best_distance ne "" && $distance >= $best_distance} continue
      set origin_x [expr {(($x + $dx) / $step) * $step}]
      set origin_y [expr {(($y + $dy) / $row_height) * $row_height}]
      set box [list $origin_x $origin_y [expr {$origin_x + $width}] [expr {$origin_y + 2 * $row_height}]]
      if {[spare_box_overlaps $box $obstacles]} continue
      # both rows must exist under the whole cluster
      set covered 0
      foreach row $rows {
        lassign $row row_x1 row_y1 row_x2
        if {($row_y1 == $origin_y || $row_y1 == $origin_y + $row_height)
            && $row_x1 <= $origin_x && $row_x2 >= $origin_x + $width} {
          incr covered
        }
      }
      if {$covered < 2} continue
      set best [list $origin_x $origin_y]
      set best_distance $distance
    }
  }
  return $best
}

# points is a list of {x y} in um. Returns the number of spare cells made.
proc place_spare_clusters {points mix flavour tie clock_port halo_um extra_boxes search_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set obstacles [spare_obstacles $halo_um $extra_boxes]
  set masters [spare_masters $mix $flavour $tie]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax]]
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # half the cells in each row, with one cell width to spare
  set total 0
  set widest 0
  foreach entry $masters {
    set width [[lindex $entry 2] getWidth]
    incr total $width
    set widest [expr {max($widest, $width)}]
  }
  set row_width [expr {(($total / 2 + $widest + $site_width - 1) / $site_width) * $site_width}]

  set made 0
  set cluster 0
  foreach point $points {
    lassign $point point_x point_y
    set x [expr {round($point_x * $dbu)}]
    set y [expr {round($point_y * $dbu)}]
    set origin [spare_cluster_origin $x $y $row_width $obstacles $rows $search_um]
    if {$origin eq ""} {
      error [format "no free place for a spare cluster within %g um of %.3f %.3f" $search_um $point_x $point_y]
    }
    lassign $origin origin_x origin_y
    set label [format "spare_%02d" $cluster]

    set tie_net [odb::dbNet_create $block ${label}_tie_lo]
    set cell_x $origin_x
    set cell_y $origin_y
    foreach entry $masters {
      lassign $entry kind index master
      if {$cell_x + [$master getWidth] > $origin_x + $row_width} {
        set cell_x $origin_x
        set cell_y [expr {$origin_y + $row_height}]
      }
      set name [format "%s_%s_%d" $label [string tolower $kind] $index]
      if {$kind eq $tie} {
        set name ${label}_tie
      }
      set inst [odb::dbInst_create $block $master $name]
      foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $cell_y} {
          $inst setOrient [$row getOrient]
          break
        }
      }
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus PLACED
      incr cell_x [$master getWidth]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {$kind eq $tie} {
          if {[$mterm getIoType] eq "OUTPUT"} {
            $iterm connect $tie_net
          }
        } elseif {[$mterm getIoType] eq "INPUT"} {
          if {[$mterm getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $tie_net
          }
        }
      }
      incr made
    }
    lappend obstacles [list $origin_x $origin_y [expr {$origin_x + $row_width}] [expr {$origin_y + 2 * $row_height}]]
    puts [format "spare cluster %s at %.3f %.3f um, %d um from its point" $label \
      [expr {$origin_x / double($dbu)}] [expr {$origin_y / double($dbu)}] \
      [expr {round((abs($origin_x - $x) + abs($origin_y - $y)) / double($dbu))}]]
    incr cluster
  }
  puts "spare cells: $made in $cluster clusters"
  return $made
}

# Spare gates, tie cells and tie nets are held once their supplies are
# connected, since global_connect skips a dont_touch cell (ODB-0383).
# Flip-flops are held only once the tree is built (ODB-0370).
proc hold_spare_gates {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[spare_is_flop [$inst getMaster]]} continue
    $inst setDoNotTouch 1
    incr held
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_*_tie_lo [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "spare gates held: $held"
}

# after the tree: spare flip-flops held like the other spares
proc hold_spare_flops {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {![spare_is_flop [$inst getMaster]]} continue
    $inst setDoNotTouch 1
    incr held
  }
  puts "spare flip-flops held: $held"
}

# grid points over a box in um, row by row from the lower left
proc spare_grid {x1 y1 x2 y2 columns rows} {
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$x1 + ($column + 0.5) * ($x2 - $x1) / $columns}] \
                           [expr {$y1 + ($row + 0.5) * ($y2 - $y1) / $rows}]]
    }
  }
  return $points
}
