source [file dirname [info script]]/top_setup.tcl

read_db $top_build/2_4_scan_swap.odb
load_top_timing
set block [ord::get_db_block]

# synthesis buffers go, so that timing-driven placement sees the real nets
remove_buffers
buffer_ports

# The timing-driven placer keeps the buffers of its repair by default. Those
# stay behind when the gathering below moves their registers, and left pixel
# nets of the column running through buffers 200 um away, so its repair stays
# virtual here and the placement stage buffers the gathered nets.
global_placement -timing_driven -routability_driven -density [setting PLACE_DENSITY] \
  -keep_resize_below_overflow 0

# The left column logic and each strip's stations are gathered where the plan
# has them, because timing-driven placement pulls the pixel input registers
# of the far strips 300 um along the bus towards their stations. Each member
# moves to the nearest point of its area, and detailed placement legalizes it
# there. Placement regions would hold them too, but global placement diverges
# on one as narrow as a channel, and detailed placement then refuses every
# other cell, repair buffers included, inside them.
proc gather {name box patterns} {
  set block [ord::get_db_block]
  lassign $box x1 y1 x2 y2
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        set master [$inst getMaster]
        set x [expr {min(max($x, $x1), $x2 - [$master getWidth])}]
        set y [expr {min(max($y, $y1), $y2 - [$master getHeight])}]
        $inst setLocation $x $y
        incr members
        break
      }
    }
  }
  if {!$members} {
    error "$name gathers no cell of $patterns"
  }
  puts [format "gathered %d cells in %s, %.3f %.3f %.3f %.3f um" $members $name \
    [expr {$x1 / 1e3}] [expr {$y1 / 1e3}] [expr {$x2 / 1e3}] [expr {$y2 / 1e3}]]
}

# the column runs from the left edge to the first partition, and channel s
# from partition s-1 to partition s, both as high as the partitions
set spans {}
foreach inst [$block getInsts] {
  if {[string match [setting TOP_PARTITION_PATTERN] [$inst getName]]} {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax] [$box yMin]]
  }
}
set spans [lsort -integer -index 0 $spans]
set core [$block getCoreArea]
set station_patterns [setting TOP_STATION_CELLS]
gather left_column [list [$core xMin] [$core yMin] [lindex $spans 0 0] [$core yMax]] \
  [concat [setting TOP_COLUMN_CELLS] [lmap pattern $station_patterns {format $pattern 0}]]
for {set index 1} {$index < 4} {incr index} {
  set box [list [lindex $spans [expr {$index - 1}] 1] [lindex $spans $index 2] \
    [lindex $spans $index 0] [$core yMax]]
  gather channel_$index $box [lmap pattern $station_patterns {format $pattern $index}]
}

# The read-data return stations stay in the bottom strip under the
# partitions. Left free, one register of u_strip1's station went up into
# channel 1 towards the read multiplexer in the left column (run
# frame_mark_2), where the plan has no station of that bus. Gathered into the
# strip's top row, the same register was legalized one row up into the
# channel, so the area ends a few rows below the partitions.
set return_top [expr {[lindex $spans 0 2] - [dbu [setting TOP_RETURN_MARGIN_UM]]}]
gather bottom_strip [list [$core xMin] [$core yMin] [$core xMax] $return_top] [setting TOP_RETURN_CELLS]

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 3_1_global_place
