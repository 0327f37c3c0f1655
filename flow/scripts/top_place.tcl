source [file dirname [info script]]/top_setup.tcl
source [file dirname [info script]]/top_gather.tcl

read_db $top_build/3_3_spares.odb
load_top_timing

# The scan flip-flops have only QN, so synthesis puts an inverter behind
# many of them, and the placer left some of these far from their flip-flop.
# The register bus then left the left column through one such inverter at
# the far end of the bottom strip, and came back from there to the stations
# and the column (run top_route_4: 180 ps more at global routing). Each
# inverter that alone takes a flip-flop's output further than max_um away
# goes beside its flip-flop, so that buffering starts at the register.
proc gather_output_inverters {max_um} {
  set block [ord::get_db_block]
  set limit [dbu $max_um]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} continue
    set inverters {}
    set others 0
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output || [[$iterm getMTerm] getName] eq "SI"} continue
      if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
        lappend inverters [$iterm getInst]
      } else {
        incr others
      }
    }
    if {[llength $inverters] != 1 || $others} continue
    set inverter [lindex $inverters 0]
    lassign [$inst getLocation] x y
    lassign [$inverter getLocation] inverter_x inverter_y
    if {abs($x - $inverter_x) + abs($y - $inverter_y) <= $limit} continue
    $inverter setLocation $x $y
    incr moved
  }
  puts "output inverters moved beside their flip-flops: $moved"
}
gather_output_inverters [setting TOP_OUTPUT_INVERTER_UM]
estimate_parasitics -placement

# electrical repair, which also builds the scan enable tree
repair_design
detailed_placement
estimate_parasitics -placement

# setup repair against ideal clocks
repair_timing -setup -setup_margin [setting TOP_SETUP_MARGIN] -verbose
# no improve_placement: its swaps are free to slide the gathered pixel
# registers along their nets, out of the left column
detailed_placement
optimize_mirroring

# A gathered cell that legalization pushed across its area's edge, where the
# rows beyond are full, goes back into its area and is legalized again. One
# still out of its region would fail the bus plan after routing, so it stops
# the flow here.
set areas [gather_areas]
set strays [gathered_strays $areas]
if {[llength $strays]} {
  foreach stray $strays {
    lassign $stray name inst
    gather_move $inst [dict get $areas $name boxes]
  }
  detailed_placement
  set strays [gathered_strays $areas]
}
if {[llength $strays]} {
  error "gathered cells out of their region: [lmap stray $strays {[lindex $stray 1] getName}]"
}
check_placement -verbose
estimate_parasitics -placement

write_stage 3_4_place

# Setup against ideal clocks. The slow corner sets the worst setup slack and
# the fast one the worst hold slack.
puts "setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
puts "setup tns [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps"
puts "hold slack [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# worst endpoints over all path groups, with the cells between them
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 12 \
    -endpoint_path_count 1 -sort_by_slack] {
  set cells {}
  foreach point [lrange [get_property $path points] 1 end-1] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      lappend cells [[[$pin instance] cell] name]
    }
  }
  lappend worst [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [llength $cells]]
}
foreach entry [lrange [lsort -real -index 0 $worst] 0 11] {
  puts [format "worst %7.1f ps %s -> %s, %d cells" {*}$entry]
}

# vt mix and area
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr total
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "slvt %d of %d cells (%.1f %%)" $slvt $total [expr {100.0 * $slvt / $total}]]
report_design_area
