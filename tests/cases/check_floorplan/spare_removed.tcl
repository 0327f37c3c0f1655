read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# one spare gate of the first cluster taken out
set inst [$block findInst spare_00_nand2x1_1]
$inst setDoNotTouch 0
[$block findNet spare_00_tie_lo] setDoNotTouch 0
odb::dbInst_destroy $inst
[$block findNet spare_00_tie_lo] setDoNotTouch 1
write_db $::env(CASE_OUTPUT)
