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

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every gated register untimed while shifting. As in flat timing, the
# hold moves from the scan_en port to the scan flip-flops' own SE pins, and
# at the top to the partitions' scan_en pins, which stand for theirs. Spare
# flip-flops have SE tied low, so only the pins that scan_en drives are held.
if {[sta::pin_sim_logic_value [sta::find_pin scan_en]] eq "1"} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend pins $pin
    }
  }
  lappend pins {*}[get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == lde_strip" *] -filter "name == scan_en"]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $pins
  puts "scan_en held at [llength $pins] pins instead of its port"
}

write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "wrote $::env(HANDOFF_SDC)"
