read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]

# the clusters in the lower half of the die moved up by half its height,
# which leaves the registers near the bottom edge out of reach
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set rise [expr {[$die dy] / 2}]
set lower {}
foreach inst [$block getInsts] {
  if {[string match spare_*_tie [$inst getName]] && [lindex [$inst getLocation] 1] < $middle} {
    lappend lower [string range [$inst getName] 0 end-4]
  }
}
foreach inst [$block getInsts] {
  if {[string range [$inst getName] 0 7] in $lower} {
    lassign [$inst getLocation] x y
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst setLocation $x [expr {$y + $rise}]
    $inst setDoNotTouch $held
  }
}
puts "raised [llength $lower] clusters: $lower"
write_db $::env(CASE_OUTPUT)
