read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# a register added with its clock pin open, which the extracted parasitics
# don't name, so that the parasitics still read
set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] unclocked_register]
$inst setLocation 10000 10000
$inst setPlacementStatus PLACED
puts "[$inst getName] added with CLK open"
write_db $::env(CASE_OUTPUT)
