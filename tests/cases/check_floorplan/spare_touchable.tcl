read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# the first cluster's tie net no longer dont_touch
[$block findNet spare_00_tie_lo] setDoNotTouch 0
write_db $::env(CASE_OUTPUT)
