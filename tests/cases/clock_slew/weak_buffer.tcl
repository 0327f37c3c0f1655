read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# the clock buffer with the most register clock pins becomes the kit's
# weakest hold cell, so its leaf net slews far past the limit
set best ""
set most 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set sinks [llength [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getName] eq "CLK" ? 1 : [continue]}}]]
  if {$sinks > $most} {
    set most $sinks
    set best $inst
  }
}
puts "[$best getName] ([[$best getMaster] getName], $most clock pins) becomes HB1xp67_ASAP7_75t_L"
$best swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
write_db $::env(CASE_OUTPUT)
