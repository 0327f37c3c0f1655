source [file dirname [info script]]/strip_setup.tcl

load_strip_stage 2_3_scan_swap

# synthesis buffers go, so that timing-driven placement sees the real nets
remove_buffers
buffer_ports

# Removing the synthesis buffers leaves constant outputs (reg_rdata[31:26])
# on the one tie cell that synthesis shares, which joins those ports into one
# net. Each such port gets a tie cell of its own, so that the top sees no
# short between them.
set block [ord::get_db_block]
set tied 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set tie [$driver getInst]
  if {![string match TIE* [[$tie getMaster] getName]]} continue
  if {[llength [$net getBTerms]] == 1 && [llength [$net getITerms]] == 1} continue
  set name [$bterm getName]
  set label [string map {[ _ ] {}} $name]
  # the shared net may carry this port's name, which the port's own net takes
  if {[$net getName] eq $name} {
    $net rename tie_shared_$label
  }
  set inst [odb::dbInst_create $block [$tie getMaster] tie_$label]
  set port_net [odb::dbNet_create $block $name]
  $bterm disconnect
  $bterm connect $port_net
  [$inst findITerm [[$driver getMTerm] getName]] connect $port_net
  incr tied
}
puts "tie cells for constant outputs: $tied"

global_placement -timing_driven -routability_driven -density $::env(STRIP_PLACE_DENSITY) \
  -force_center_initial_place

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_strip_stage 3_1_global_place
