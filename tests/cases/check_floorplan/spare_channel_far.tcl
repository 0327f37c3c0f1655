read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# a register at the top of the channel between u_strip1 and u_strip2
set left [[$block findInst u_strip1] getBBox]
set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set inst [odb::dbInst_create $block $master channel_register]
$inst setLocation [$left xMax] [expr {[$left yMax] - [$master getHeight]}]
$inst setPlacementStatus PLACED
write_db $::env(CASE_OUTPUT)
