source [file dirname [info script]]/top_setup.tcl
source [file dirname [info script]]/spare_cells.tcl

read_db $top_build/3_2_scan_stitch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# areas around the partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[string match [setting TOP_PARTITION_PATTERN] [$inst getName]]} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set core [$block getCoreArea]
set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]
set strip_y [um [[[lindex $partitions 0] getBBox] yMin]]
set column_x [um [[[lindex $partitions 0] getBBox] xMin]]
set right_x [um [[[lindex $partitions end] getBBox] xMax]]

# no spare in a channel between partitions
set channels {}
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
  lappend channels [list [[$left getBBox] xMax] [[$left getBBox] yMin] [[$right getBBox] xMin] [[$right getBBox] yMax]]
}

# points along the middle of each area, then beside the named units' registers
set points {}
foreach {area count} [setting TOP_SPARE_PLAN] {
  switch $area {
    column {
      set points [concat $points [spare_grid $core_x1 $strip_y $column_x $core_y2 1 $count]]
    }
    bottom {
      set points [concat $points [spare_grid $core_x1 $core_y1 $core_x2 $strip_y $count 1]]
    }
    right {
      set points [concat $points [spare_grid $right_x $strip_y $core_x2 $core_y2 1 $count]]
    }
    default {
      error "TOP_SPARE_PLAN: unknown area $area"
    }
  }
}
foreach {pattern count} [setting TOP_SPARE_DENSE] {
  set sum_x 0.0
  set sum_y 0.0
  set registers 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr registers
  }
  if {$registers == 0} {
    error "TOP_SPARE_DENSE: no register matches $pattern"
  }
  puts [format "spare group beside %d registers of %s" $registers $pattern]
  for {set index 0} {$index < $count} {incr index} {
    lappend points [list [um [expr {$sum_x / $registers}]] [um [expr {$sum_y / $registers}]]]
  }
}
if {[llength $points] != [setting TOP_SPARE_CLUSTERS]} {
  error "the plan gives [llength $points] clusters, TOP_SPARE_CLUSTERS is [setting TOP_SPARE_CLUSTERS]"
}

place_spare_clusters $points [setting TOP_SPARE_MIX] [setting TOP_SPARE_FLAVOUR] [setting TOP_SPARE_TIE] clk \
  [setting TOP_SPARE_HALO] $channels [setting TOP_SPARE_SEARCH]
global_connect
hold_spare_gates

write_stage 3_3_spares
