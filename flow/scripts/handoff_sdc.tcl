set scripts [file dirname [info script]]

# routed database, both sign-off corners, extracted parasitics
if {$::env(HANDOFF_LEVEL) eq "lde_strip"} {
  source $scripts/strip_setup.tcl
  source $scripts/strip_corners.tcl
  set build $strip_build
  read_db $build/6_final.odb
  read_strip_corners {SS FF}
} else {
  source $scripts/top_setup.tcl
  set build $top_build
  read_db $build/6_final.odb
  read_top_liberty {ss ff}
}
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/6_final.spef
}

# The mode's constraints find the mean clock arrival with the signoff
# procedures and set the port budgets against a register near it. They are read
# here with the built tree, and write_sdc keeps the propagated clocks and that
# register, which leaves the copy free of those procedures and of variables. A
# message while reading means a constraint that did not apply, which
# write_sdc would leave out without a word.
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_CONSTRAINTS) {
  sta::redirect_string_begin
  set status [catch {read_sdc $sdc} message]
  set text [string trim [sta::redirect_string_end]]
  if {$status || $text ne ""} {
    puts "$sdc did not read cleanly: $message"
    puts $text
    exit 1
  }
}
write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "wrote $::env(HANDOFF_SDC)"
