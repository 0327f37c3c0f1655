source $::env(TOP_HOME)/flow/scripts/top_setup.tcl
source $::env(TOP_HOME)/flow/scripts/top_clock.tcl
source $::env(TOP_HOME)/flow/scripts/top_reports.tcl
source $::env(TOP_HOME)/flow/scripts/hold_repair.tcl
package require json

set eco_build $::env(ECO_BUILD)
file mkdir $eco_build/reports

proc write_eco_stage {name} {
  global eco_build
  write_db $eco_build/$name.odb
  puts "wrote $eco_build/$name.odb"
}

# Names as the database keeps them, with the brackets of a flattened name
# escaped and bus bits plain.
proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_register {name} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string first "$name\$" $plain] == 0 || $plain eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name: [llength $found] flip-flops found"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no QN net"
  }
  return $net
}

# the clock port that a register's clock pin is fed from, through buffers,
# inverters and clock gates
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [[$net getFirstOutput] getInst]
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
  }
  error "no clock port found above [$inst getName]"
}

# loads of a register output that only shift the scan chain: SI pins, the
# chains' output buffers, and buffers that reach nothing else
proc scan_only_load {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {[string match scan_out_buffer_* [$inst getName]]} {
    return 1
  }
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![scan_only_load $load]} {
      return 0
    }
  }
  return 1
}

# the released routed top, as make rebuilt it
read_db $::env(ECO_START)
set ::clock_tree_built 1
load_top_timing
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set_routing_layers -signal [setting TOP_SIGNAL_LAYERS] -clock [setting TOP_CLOCK_LAYERS]

# every start cell with its master and place
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Every row is filled in the start database, so no site is free until the
# fill is removed. It is placed again at the end.
remove_fillers
set fill_removed [expr {[dict size $start] - [llength [$block getInsts]]}]
puts "eco fill removed: $fill_removed cells"

# extraction of the start wiring for the hold repair
proc extract_eco {name} {
  global platform_dir eco_build
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $eco_build/$name.spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $eco_build/$name.spef
  }
}
extract_eco eco_start
report_top_corners start
unset_case_analysis [get_ports scan_en]
set hold_before [hold_endpoints ff [setting TOP_ECO_SHIFT_WINDOW_PS] [clock_regions]]
report_hold_classes start [setting TOP_ECO_HOLD_MARGIN] [clock_regions]
set_case_analysis 0 [get_ports scan_en]

global_route -start_incremental

# new flip-flops, named as in the resynthesized netlist
set netlist [open $::env(ECO_SYNTH)]
set text [read $netlist]
close $netlist
set new_registers {}
foreach {group pattern} {drive {u_top_registers\.drive_limit\[([0-7])\]\$\S*} limit {u_output\.stream_limit\[([0-7])\]\$\S*}} {
  set names [lsort -unique [lmap {all name bit} [regexp -all -inline "\\\\($pattern) " $text] {set name}]]
  if {[llength $names] != 8} {
    error "$group: [llength $names] flip-flops in $::env(ECO_SYNTH), 8 expected"
  }
  dict set new_registers $group $names
}

set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set reference_of [dict create drive {u_top_registers.spatial_step[0]} limit {u_output.streaming}]
set new_flops {}
set connect {}
dict for {group names} $new_registers {
  set reference [find_register [dict get $reference_of $group]]
  foreach name $names {
    regexp {\[([0-7])\]} $name -> bit
    if {[$block findInst [db_name $name]] ne "NULL"} {
      error "$name is already in the start database"
    }
    set flop [odb::dbInst_create $block $flop_master [db_name $name]]
    set output [odb::dbNet_create $block eco_${group}_n_$bit]
    [$flop findITerm QN] connect $output
    [$flop findITerm CLK] connect [[$reference findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$reference findITerm SE] getNet]
    dict set connect "${group}_n\[$bit\]" $output
    dict set new_flops $group $bit $flop
  }
}

# Inputs of the added logic: flip-flop outputs, and the D nets of
# read_data[7:0], which it drives in their place.
foreach bit {0 1 2 3 4 5 6 7} {
  dict set connect "address_n\[$bit\]" [output_net [find_register "u_reg_control.bus_address\[$bit\]"]]
  dict set connect "write_data_n\[$bit\]" [output_net [find_register "u_reg_control.bus_write_data\[$bit\]"]]
  set read_flop [find_register "u_top_registers.read_data\[$bit\]"]
  set read_pin [$read_flop findITerm D]
  dict set connect "read_old\[$bit\]" [$read_pin getNet]
  $read_pin disconnect
  dict set sinks "read_d\[$bit\]" [list $read_pin]
  dict set sinks "drive_d\[$bit\]" [list [[dict get $new_flops drive $bit] findITerm D]]
  dict set sinks "limit_d\[$bit\]" [list [[dict get $new_flops limit $bit] findITerm D]]
}
dict set connect reset_n [output_net [find_register u_reset.reset]]
dict set connect waiting_n [output_net [find_register u_output.waiting]]
dict set connect streaming_n [output_net [find_register u_output.streaming]]

# The clamp takes over every functional load of stage_data. Scan links stay
# on the flip-flop, so that the chain shifts the stage register itself.
set moved 0
for {set bit 0} {$bit < 32} {incr bit} {
  set net [output_net [find_register "u_output.stage_data\[$bit\]"]]
  dict set connect "stage_n\[$bit\]" $net
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![scan_only_load $iterm]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    error "stage_data\[$bit\] has no functional load"
  }
  foreach iterm $loads {
    $iterm disconnect
    incr moved
  }
  dict set sinks "limited_n\[$bit\]" $loads
}
puts "eco stage_data loads moved behind the clamp: $moved"

# the added logic, as mapped by yosys
set file [open $::env(ECO_LOGIC)]
set design [json::json2dict [read $file]]
close $file
set module [dict get $design modules drive_limit_logic]
set bit_net {}
dict for {port info} [dict get $module ports] {
  set bits [dict get $info bits]
  set width [llength $bits]
  for {set index 0} {$index < $width} {incr index} {
    set key [expr {$width == 1 ? $port : "$port\[$index\]"}]
    set bit [lindex $bits $index]
    if {[dict get $info direction] eq "input"} {
      if {![dict exists $connect $key]} {
        error "input $key of the added logic has no net"
      }
      dict set bit_net $bit [dict get $connect $key]
    } else {
      set net [odb::dbNet_create $block eco_logic_[string map {\[ _ \] {}} $key]]
      dict set bit_net $bit $net
      foreach iterm [dict get $sinks $key] {
        $iterm connect $net
      }
    }
  }
}
set added {}
set index 0
dict for {cell info} [dict get $module cells] {
  set master [[ord::get_db] findMaster [dict get $info type]]
  if {$master eq "NULL"} {
    error "cell [dict get $info type] of the added logic is not in the kit"
  }
  set inst [odb::dbInst_create $block $master eco_logic_[incr index]]
  dict for {pin bits} [dict get $info connections] {
    set bit [lindex $bits 0]
    if {$bit in {0 1 x z}} {
      error "constant $bit on $cell/$pin of the added logic"
    }
    if {![dict exists $bit_net $bit]} {
      dict set bit_net $bit [odb::dbNet_create $block eco_logic_net_$bit]
    }
    [$inst findITerm $pin] connect [dict get $bit_net $bit]
  }
  lappend added $inst
}
foreach net [$block getNets] {
  if {[string match eco_* [$net getName]] && [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]] != 1} {
    error "net [$net getName] of the added logic has no single driver"
  }
}
puts "eco cells added: [llength $added] logic cells, [expr {[dict size [dict get $new_flops drive]] + [dict size [dict get $new_flops limit]]}] flip-flops"

# Each new cell starts at the mean of the pins that it connects to, new
# cells' pins counted from the round before, and is then legalized into the
# nearest free sites with every start cell locked.
# The flip-flops start at the register whose clock leaf they share, so that
# their clock and scan links stay short.
set new_flop_cells [concat [dict values [dict get $new_flops drive]] [dict values [dict get $new_flops limit]]]
set new_cells [concat $added $new_flop_cells]
set place {}
foreach inst $added {
  dict set place $inst {}
}
foreach group {drive limit} {
  lassign [[find_register [dict get $reference_of $group]] getLocation] x y
  foreach inst [dict values [dict get $new_flops $group]] {
    dict set place $inst [list $x $y]
  }
}
for {set round 0} {$round < 8} {incr round} {
  set next $place
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue

      # scan enable and reset would pull every cell to the middle
      if {[llength [$net getITerms]] > 16} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[dict exists $place $peer]} {
          set point [dict get $place $peer]
          if {$point eq ""} continue
          lassign $point x y
        } else {
          lassign [$other getAvgXY] found x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set next $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  set place $next
}
foreach inst $new_cells {
  set point [dict get $place $inst]
  if {$point eq ""} {
    error "[$inst getName] is connected to no placed cell"
  }
  $inst setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
  $inst setPlacementStatus PLACED
}

proc place_new_cells {start label} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved 0
  foreach inst $locked {
    if {[$inst getLocation] ne [lindex [dict get $start [$inst getName]] 1]} {
      incr moved
    }
  }
  if {$moved} {
    error "$label: $moved start cells moved in legalization"
  }
  puts "eco placed $label: no start cell moved"
}
place_new_cells $start patch

# The new flip-flops of each group join the clk chain just ahead of the
# nearest stitched register on their own clock leaf, so that the new shift
# links launch and capture on one leaf net.
foreach group {drive limit} {
  set flops [lmap bit {0 1 2 3 4 5 6 7} {dict get $new_flops $group $bit}]
  lassign [[lindex $flops 0] getLocation] x0 y0
  set leaf [[[lindex $flops 0] findITerm CLK] getNet]
  set nearest ""
  set best 1e30
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flop_cells $inst] >= 0} continue
    if {[[$inst findITerm SI] getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  if {$nearest eq "" || [clock_port $nearest] ne "clk"} {
    error "$group: no stitched clk register on leaf [$leaf getName]"
  }
  set link [[$nearest findITerm SI] getNet]
  [$nearest findITerm SI] disconnect
  foreach flop $flops {
    [$flop findITerm SI] connect $link
    set link [[$flop findITerm QN] getNet]
  }
  [$nearest findITerm SI] connect $link
  puts "eco scan: $group flip-flops stitched ahead of [$nearest getName] on clock [clock_port $nearest]"
}
write_eco_stage eco_1_patch

# Nets that the patch changed keep the extraction of their old wire. They
# are estimated from placement for the hold repair, and every other net
# keeps its extraction.
proc estimate_changed_nets {start spef label} {
  global eco_build
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [string map {\\ {}} [$net getName]] 1
      }
    }
  }
  set spef_in [open $eco_build/$spef.spef]
  set spef_out [open $eco_build/${spef}_kept.spef w]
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
  estimate_parasitics -placement
  foreach corner [sta::scenes] {
    read_spef -corner $corner $eco_build/${spef}_kept.spef
  }
  puts "eco parasitics $label: $dropped of [dict size $touched] nets of new or changed cells estimated from placement"
}

proc repair_eco_hold {label} {
  unset_case_analysis [get_ports scan_en]
  repair_hold_by_class $label [setting TOP_ECO_HOLD_MARGINS] [setting TOP_ECO_HOLD_MARGIN] [setting TOP_HOLD_UNCERTAINTY_PS] \
    [setting TOP_ECO_HOLD_MARGIN_WINDOW_PS] [clock_regions] [setting TOP_HOLD_CELLS] [setting TOP_HOLD_BUFFER] [setting TOP_HOLD_CELL_SLEW_PS] \
    -setup_margin [setting TOP_ECO_SETUP_MARGIN] -max_buffer_percent [setting TOP_HOLD_BUFFER_PERCENT] -verbose
  set_case_analysis 0 [get_ports scan_en]
}

# Slew and setup are repaired on the nets of the new logic alone: every net
# that reaches no new cell is dont_touch. A start cell may still be sized
# where it drives such a net, and is then reported. Start cells cannot be
# dont_touch here, because the repair stops (RSZ-3006) where a changed net,
# such as the core reset, has loads on them. The address match drives 16
# loads across the bottom strip, which left a trial with the area mapping at
# -50 ps of setup with 407 ps of slew.
estimate_changed_nets $start eco_start patch
report_top_corners patch
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set touched 0
  foreach iterm [$net getITerms] {
    if {![dict exists $start [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {!$touched} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set_dont_use [setting TOP_REPAIR_DONT_USE]
repair_design -slew_margin [setting TOP_ECO_SLEW_MARGIN]
unset_dont_use [setting TOP_REPAIR_DONT_USE]
repair_timing -setup -setup_margin [setting TOP_ECO_SETUP_MARGIN] -verbose
foreach net $held_nets {
  $net setDoNotTouch 0
}
place_new_cells $start repair
estimate_changed_nets $start eco_start repaired
report_top_corners repaired

# Hold is repaired over every endpoint with the routed-database stage's
# margins by class, because the full reroute below moves untouched
# endpoints too, and once more on the legalized placement.
unset_case_analysis [get_ports scan_en]
report_hold_classes patch [setting TOP_ECO_HOLD_MARGIN] [clock_regions]
set_case_analysis 0 [get_ports scan_en]
repair_eco_hold "eco hold"
place_new_cells $start "hold"
estimate_changed_nets $start eco_start placed
unset_case_analysis [get_ports scan_en]
report_hold_classes placed [setting TOP_ECO_HOLD_MARGIN] [clock_regions]
set_case_analysis 0 [get_ports scan_en]
repair_eco_hold "eco hold again"
place_new_cells $start "hold again"
write_eco_stage eco_2_repair

# The router routes every net again over wires that it already has when
# only the changed nets lose theirs (trial top_incr), so every signal wire
# is removed and the top is routed again along the global routes, which keep
# unchanged nets on their paths.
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
detailed_route -output_drc $eco_build/reports/eco_3_route_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "the top has unrouted nets after the eco"
}
write_eco_stage eco_3_route

# fill again, and the final views
filler_placement [setting TOP_FILL_CELLS]
check_placement -verbose
global_connect
write_eco_stage 6_final
write_def $eco_build/6_final.def
write_verilog $eco_build/6_final.v
write_sdc -no_timestamp $eco_build/6_final.sdc
extract_eco 6_final
puts "wrote $eco_build/6_final.def, 6_final.v, 6_final.sdc and 6_final.spef"

# what changed against the start
set added_cells {}
set resized {}
set moved_cells {}
set fill_added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start $name]} {
    if {[string match FILLER* $master]} {
      incr fill_added
    } else {
      dict lappend added_cells $master $name
    }
    continue
  }
  lassign [dict get $start $name] old_master old_location
  if {[string match FILLER* $old_master]} {
    if {[string match FILLER* $master]} {
      incr fill_added
    }
    continue
  }
  if {$old_master ne $master} {
    lappend resized "$name $old_master $master"
  }
  if {$old_location ne [$inst getLocation]} {
    lappend moved_cells $name
  }
}
set removed_cells 0
dict for {name entry} $start {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex $entry 0]]} {
    incr removed_cells
    puts "eco removed: $name [lindex $entry 0]"
  }
}
dict for {master names} $added_cells {
  puts [format "eco added %-28s %d" $master [llength $names]]
}
puts "eco added: [tcl::mathop::+ {*}[lmap {master names} $added_cells {llength $names}]] cells, fill $fill_added placed again for $fill_removed removed"
puts "eco resized: [llength $resized], moved: [llength $moved_cells], removed: $removed_cells"
foreach entry $resized {
  puts "eco resized cell: $entry"
}

report_top_corners final
unset_case_analysis [get_ports scan_en]
report_hold_classes final [setting TOP_ECO_HOLD_MARGIN] [clock_regions]
report_hold_shift "start to eco" $hold_before [hold_endpoints ff [setting TOP_ECO_SHIFT_WINDOW_PS] [clock_regions]]
set_case_analysis 0 [get_ports scan_en]
report_hold_cells eco [setting TOP_HOLD_CELLS]
report_clock_slew [setting TOP_CLOCK_SLEW_PS]
report_design_area
