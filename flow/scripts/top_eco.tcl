source [file dirname [info script]]/top_setup.tcl
source [file dirname [info script]]/clock_macros.tcl
source [file dirname [info script]]/top_clock.tcl
source [file dirname [info script]]/top_reports.tcl
source [file dirname [info script]]/hold_repair.tcl

# Slew and hold repair on the routed top with extracted parasitics. Only the
# new and resized cells are placed, and the top is routed again along its
# global routes.
load_top_tree_stage 5_2_route
file mkdir $top_build/reports
set block [ord::get_db_block]
set_routing_layers -signal [setting TOP_SIGNAL_LAYERS] -clock [setting TOP_CLOCK_LAYERS]

proc extract_top {} {
  global platform_dir top_build
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $top_build/5_3_eco.spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $top_build/5_3_eco.spef
  }
}
extract_top
report_top_corners routed
unset_case_analysis [get_ports scan_en]
set hold_before [hold_endpoints ff [setting TOP_ECO_SHIFT_WINDOW_PS] [clock_regions]]
set_case_analysis 0 [get_ports scan_en]
report_clock_groups clk routed
report_clock_slew [setting TOP_CLOCK_SLEW_PS]

# every cell and its master before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

report_crossing_slew

# the global router follows every change from here on
global_route -start_incremental

# Long wires gain coupling in the full reroute below. The register
# read-return nets in the bottom strip, driven by SDFHx1, rose by up to 1.56
# times in slew (run top_route_4: 244 to 323 ps at _18909_/C2, same length,
# wire capacitance 17.3 to 23.1 fF), so the driver of every long net is sized
# for that growth before the reroute.
set long_um [setting TOP_ECO_LONG_NET_UM]
set growth [setting TOP_ECO_REROUTE_SLEW_GROWTH]
set slew_limit [setting TOP_SLEW_LIMIT_PS]
set sized 0
set unsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [$block getDbUnitsPerMicron]}]
  if {$span < $long_um} continue

  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [get_pins [$iterm getName]]
  }
  set inst [$driver getInst]
  set previous ""
  set previous_slew 0.0
  while 1 {
    set slew 0.0
    foreach pin $pins {
      set slew [tcl::mathfunc::max $slew [get_property $pin slew_max]]
    }
    set master [[$inst getMaster] getName]

    # a wire-bound net gains little from a larger driver: the last size up
    # is taken back
    if {$previous ne "" && $slew > 0.95 * $previous_slew} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$previous] 0]
      incr sized -1
      puts [format "long net %s (%.0f um): %.1f ps, wire-bound at %s" [$net getName] $span $previous_slew $previous]
      incr unsized
      break
    }
    if {$slew * $growth <= $slew_limit} break

    set larger ""
    if {[regexp {^(.*x)([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> base drive fast corner]} {
      for {set next [expr {$drive + 1}]} {$next <= 16 && $larger eq ""} {incr next} {
        foreach candidate [list $base$next$fast$corner $base${next}f$corner $base$next$corner] {
          if {[get_lib_cells -quiet */$candidate] ne ""} {
            set larger $candidate
            break
          }
        }
      }
    }
    if {$larger eq ""} {
      puts [format "long net %s (%.0f um): %.1f ps at its largest driver %s" [$net getName] $span $slew $master]
      incr unsized
      break
    }
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$larger] 0]
    puts [format "long net %s (%.0f um): %.1f ps, %s sized from %s to %s" \
      [$net getName] $span $slew [$inst getName] $master $larger]
    incr sized
    set previous $master
    set previous_slew $slew
  }
}
puts "eco long nets: $sized driver sizes up, $unsized nets left to a larger driver or a wire-bound one"

# Slew is repaired next, over what the sizing changed too. A few long wires
# of the routed top (pixel bus, read data below the partitions) exceed the
# 320 ps limit at SS once extracted, so a margin is kept. The repair sees no wire on the nets that
# it makes, so it put a BUFx2 in front of a 96 um wire over u_strip0 (run
# top_route_3, 326 ps): the weak buffers are left out.
set_dont_use [setting TOP_REPAIR_DONT_USE]
repair_design -slew_margin [setting TOP_ECO_SLEW_MARGIN]
unset_dont_use [setting TOP_REPAIR_DONT_USE]

# Global routing reads the register bus about 130 ps worse than the routed
# top (run top_route_4: -168 ps repaired at global routing, -32 ps routed),
# so the last setup misses are repaired here, on extracted parasitics.
repair_timing -setup -setup_margin [setting TOP_ECO_SETUP_MARGIN] -verbose
# Nets that the repairs above changed keep the extraction of their old wire.
# A flip-flop whose far loads went behind a new buffer kept 8.4 fF on its QN
# for the hold repair and had 1.3 fF once routed again (run closing_2,
# u_process.held_level[10], hold at u_process.out_data[10] from 21.5 to
# 3.1 ps). Every net of a changed cell is therefore estimated from placement
# for the hold repair, and every other net keeps its extraction.
proc estimate_changed_nets {before label} {
  global top_build
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [string map {\\ {}} [$net getName]] 1
      }
    }
  }
  set spef_in [open $top_build/5_3_eco.spef]
  set spef_out [open $top_build/5_3_eco_kept.spef w]
  set names {}
  set skip 0
  set dropped 0
  while {[gets $spef_in line] >= 0} {
    if {[regexp {^\*([0-9]+) (\S+)$} $line -> id name]} {
      dict set names "*$id" [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET (\S+)} $line -> key]} {
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
      set skip [dict exists $touched $name]
      incr dropped $skip
    }
    if {!$skip} {
      puts $spef_out $line
    }
    if {$skip && [string match {\*END*} $line]} {
      set skip 0
    }
  }
  close $spef_in
  close $spef_out
  if {$dropped == 0 && [dict size $touched] > 0} {
    error "none of the [dict size $touched] nets of changed cells was found in the extraction"
  }
  estimate_parasitics -placement
  foreach corner [sta::scenes] {
    read_spef -corner $corner $top_build/5_3_eco_kept.spef
  }
  puts "eco parasitics $label: $dropped of [dict size $touched] nets of changed cells estimated from placement"
}

proc repair_eco_hold {label} {
  unset_case_analysis [get_ports scan_en]
  repair_hold_by_class $label [setting TOP_ECO_HOLD_MARGINS] [setting TOP_ECO_HOLD_MARGIN] [setting TOP_HOLD_UNCERTAINTY_PS] \
    [setting TOP_ECO_HOLD_MARGIN_WINDOW_PS] [clock_regions] [setting TOP_HOLD_CELLS] [setting TOP_HOLD_BUFFER] [setting TOP_HOLD_CELL_SLEW_PS] \
    -setup_margin [setting TOP_ECO_SETUP_MARGIN] -max_buffer_percent [setting TOP_HOLD_BUFFER_PERCENT] -verbose
  set_case_analysis 0 [get_ports scan_en]
}

# new and resized cells, the only ones that move in legalization
proc place_changed_cells {before label} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  puts "eco cells $label: [llength $changed] new or resized"
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $changed
}

estimate_changed_nets $before repair
unset_case_analysis [get_ports scan_en]
report_hold_classes routed [setting TOP_ECO_HOLD_MARGIN] [clock_regions]
set_case_analysis 0 [get_ports scan_en]
repair_eco_hold eco
place_changed_cells $before eco

# A hold cell on one branch of a net unloads the net's driver, but the
# repair kept that net's extracted wire, so the driver's other endpoints
# kept their old slack: u_process.out_data[7] read 16.3 ps in the repair and
# 4.9 ps once routed again (trial top_win), after the scan branch of its
# launch register's output, 41 um long, went behind a hold cell. The nets of
# every changed cell are therefore estimated again from the legalized
# placement, and the hold repair is run once more.
estimate_changed_nets $before placed
unset_case_analysis [get_ports scan_en]
report_hold_classes placed [setting TOP_ECO_HOLD_MARGIN] [clock_regions]
set_case_analysis 0 [get_ports scan_en]
repair_eco_hold "eco again"
set changed [place_changed_cells $before "eco again"]

# nets that reach a changed cell
set nets 0
foreach inst $changed {
  incr nets [llength [$inst getITerms]]
}
puts "eco pins: $nets on new or resized cells"

# The router takes a guide for every net from the global router, and routes
# each net again over wires that it already has, which gave 584,000
# violations. Every signal wire is removed, and the whole top is routed
# again along the guides, which keep unchanged nets on their paths.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco: $removed signal wires removed"
global_route -end_incremental
global_connect

detailed_route -output_drc $top_build/reports/5_3_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "the top has unrouted nets after the eco"
}

# The database is written before extraction, which drops the router's
# patches.
write_stage 5_3_eco
extract_top
report_top_corners eco
unset_case_analysis [get_ports scan_en]
report_hold_classes eco [setting TOP_ECO_HOLD_MARGIN] [clock_regions]
report_hold_shift "routed to eco" $hold_before [hold_endpoints ff [setting TOP_ECO_SHIFT_WINDOW_PS] [clock_regions]]
set_case_analysis 0 [get_ports scan_en]
report_hold_cells eco [setting TOP_HOLD_CELLS]
report_crossing_slew
report_design_area
