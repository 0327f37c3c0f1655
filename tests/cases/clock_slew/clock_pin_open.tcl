read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# one register's clock pin taken off the tree
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    puts "[$inst getName]/CLK disconnected"
    [$inst findITerm CLK] disconnect
    break
  }
}
write_db $::env(CASE_OUTPUT)
