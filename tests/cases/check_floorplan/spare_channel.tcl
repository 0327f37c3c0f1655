read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# the first cluster moved into the channel between u_strip1 and u_strip2
set left [[$block findInst u_strip1] getBBox]
set right [[$block findInst u_strip2] getBBox]
set x [$left xMax]
set y [expr {([$left yMin] + [$left yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[string match spare_00_* [$inst getName]]} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst setLocation $x $y
    $inst setDoNotTouch $held
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    if {$x + [[$inst getMaster] getWidth] > [$right xMin]} {
      set x [$left xMax]
      incr y [[$inst getMaster] getHeight]
    }
  }
}
write_db $::env(CASE_OUTPUT)
