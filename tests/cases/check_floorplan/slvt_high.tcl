read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# every second LVT cell swapped for its SLVT twin, past the 25 % share
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [incr index] % 2} continue
  set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
write_db $::env(CASE_OUTPUT)
