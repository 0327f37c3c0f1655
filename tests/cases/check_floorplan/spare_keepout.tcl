read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# the first cluster moved into the middle of the pll keep-out
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [expr {[$die yMin] + 10 * $dbu}]
foreach inst [$block getInsts] {
  if {[string match spare_00_* [$inst getName]]} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst setLocation $x $y
    $inst setDoNotTouch $held
    incr x [[$inst getMaster] getWidth]
  }
}
write_db $::env(CASE_OUTPUT)
