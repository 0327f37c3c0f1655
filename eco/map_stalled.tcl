source $::env(TOP_HOME)/flow/scripts/top_setup.tcl
source $::env(TOP_HOME)/flow/scripts/top_reports.tcl
source $::env(TOP_HOME)/flow/scripts/spare_cells.tcl

set eco_build $::env(ECO_BUILD)
file mkdir $eco_build/reports

proc write_eco_stage {name} {
  global eco_build
  write_db $eco_build/$name.odb
  puts "wrote $eco_build/$name.odb"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# a register by its RTL name, which synthesis keeps ahead of the cell suffix
proc find_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [plain [$inst getName]]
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

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TIE|fakeram)} [$master getName]]}]
}

# the register that drives a net, through buffers and inverters
proc driving_register {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "[$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      error "[$net getName] is driven by [$inst getName], neither a buffer, an inverter nor a register"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no register found ahead of [$net getName]"
}

# Truth tables: bit k of a net's table is its value for assignment k of the
# variables, where variable i is bit i of k.
proc variable_table {index variables} {
  set table 0
  for {set assignment 0} {$assignment < (1 << $variables)} {incr assignment} {
    if {($assignment >> $index) & 1} {
      set table [expr {$table | (1 << $assignment)}]
    }
  }
  return $table
}

proc pin_function {master pin} {
  global pin_functions
  set key $master/$pin
  if {![info exists pin_functions($key)]} {
    set pin_functions($key) ""
    set cell [sta::find_liberty_cell $master]
    if {$cell ne "NULL" && $cell ne ""} {
      set port [$cell find_liberty_port $pin]
      if {$port ne "NULL" && $port ne ""} {
        set pin_functions($key) [$port function]
      }
    }
  }
  return $pin_functions($key)
}

# Tables of every net reached from the given ones through combinational
# cells whose inputs are all known, to the given depth.
proc net_functions {tables variables depth} {
  set mask [expr {(1 << (1 << $variables)) - 1}]
  set frontier [dict keys $tables]
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_sequential $inst]} continue
        set values {}
        set known 1
        foreach input [$inst getITerms] {
          if {![$input isInputSignal]} continue
          set input_net [$input getNet]
          if {$input_net eq "NULL" || ![dict exists $tables $input_net]} {
            set known 0
            break
          }
          dict set values [[$input getMTerm] getName] [dict get $tables $input_net]
        }
        if {!$known} continue
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal]} continue
          set output_net [$output getNet]
          if {$output_net eq "NULL" || [dict exists $tables $output_net]} continue
          set function [pin_function [[$inst getMaster] getName] [[$output getMTerm] getName]]
          # the bitwise operators below give XOR the wrong precedence
          if {$function eq "" || [string first ^ $function] >= 0} continue
          regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $values &]} expression
          set expression [string map {! ~ * & + |} [subst $expression]]
          dict set tables $output_net [expr "($expression) & $mask"]
          lappend next $output_net
        }
      }
    }
    set frontier $next
  }
  return $tables
}

# nets whose table is the given one
proc nets_with_table {tables wanted} {
  set found {}
  dict for {net table} $tables {
    if {$table == $wanted} {
      lappend found $net
    }
  }
  return $found
}

# the pin of a net nearest to a point, as {distance x y} in dbu
proc nearest_pin {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $pin_x $pin_y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $pin_x $pin_y]
    }
  }
  return $best
}

proc nearest_net {nets x y} {
  set best ""
  set best_distance 0
  foreach net $nets {
    set distance [lindex [nearest_pin $net $x $y] 0]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc driver_point {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
    return [list $x $y]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc instance_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# routed base top with its extraction
read_db $::env(ECO_START)
set ::clock_tree_built 1
load_top_timing
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set_routing_layers -signal [setting TOP_SIGNAL_LAYERS] -clock [setting TOP_CLOCK_LAYERS]
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}

set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set hold_goal_ps [expr {1000.0 * $::env(ECO_HOLD_GOAL_NS)}]
set setup_goal_ps [expr {1000.0 * $::env(ECO_SETUP_GOAL_NS)}]
set regions [clock_regions]

# setup endpoints within margin_ps at SS, by the classes of the hold report
proc report_setup_classes {label margin_ps regions} {
  set paths [find_timing_paths -path_delay max -corner ss -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin_ps]
  set stats {}
  foreach path $paths {
    set class [hold_class $path $regions region regions]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $stats $class]} {
      dict set stats $class [list 0 0 1e9]
    }
    lassign [dict get $stats $class] under margin worst
    dict set stats $class [list [expr {$under + ($slack < 0)}] [incr margin] [expr {min($worst, $slack)}]]
  }
  puts [format "setup classes %s ss, margin %g ps: %d endpoints" $label $margin_ps [llength $paths]]
  dict for {class values} $stats {
    lassign $values under margin worst
    puts [format "  %-32s under 0: %5d  under margin: %5d  worst %7.1f ps" $class $under $margin $worst]
  }
}

# setup within 50 ps, so that a loss shows before it reaches the goal
set setup_window_ps 50
proc report_classes {label} {
  global regions setup_window_ps
  unset_case_analysis [get_ports scan_en]
  report_hold_classes $label [setting TOP_ECO_HOLD_MARGIN] $regions
  report_setup_classes $label $setup_window_ps $regions
  set_case_analysis 0 [get_ports scan_en]
}

report_top_corners base
report_classes base
unset_case_analysis [get_ports scan_en]
set hold_before [hold_endpoints ff [setting TOP_ECO_SHIFT_WINDOW_PS] $regions]
set_case_analysis 0 [get_ports scan_en]

# registers and ports of the change
set read_register [find_register {u_top_registers.read_data[0]}]
set reset_register [find_register u_reset.reset]
set valid_register [find_register u_reg_control.bus_top_valid]
set write_register [find_register u_reg_control.bus_write]
set map_valid_register [driving_register [[$block findBTerm map_valid] getNet]]
set map_ready_net [[$block findBTerm map_ready] getNet]
set read_old [[$read_register findITerm D] getNet]
puts "eco registers: [$read_register getName], [$reset_register getName], [$map_valid_register getName]"

# Address bits in both polarities, wherever the bus carries them. The
# registers have only QN, so a true bit is the output of an inverter.
set address_bits 8
set tables {}
for {set bit 0} {$bit < $address_bits} {incr bit} {
  set register [find_register "u_reg_control.bus_address\[$bit\]"]
  dict set tables [output_net $register] [expr {[variable_table $bit $address_bits] ^ ((1 << (1 << $address_bits)) - 1)}]
}
set tables [net_functions $tables $address_bits 8]
set address_tables $tables
set mask [expr {(1 << (1 << $address_bits)) - 1}]
set literal {}
for {set bit 0} {$bit < $address_bits} {incr bit} {
  set high [variable_table $bit $address_bits]
  dict set literal address_${bit}_high [nets_with_table $tables $high]
  dict set literal address_${bit}_low [nets_with_table $tables [expr {$high ^ $mask}]]
  puts "eco address bit $bit: [llength [dict get $literal address_${bit}_high]] nets high, [llength [dict get $literal address_${bit}_low]] low"
}

# The write strobe as the register block sees it, bus_valid & bus_write.
# Synthesis merged it with the reset into the enable of the configuration
# clock gate, and either form serves: the flag's reset wins over the clear.
set tables {}
dict set tables [output_net $valid_register] [expr {[variable_table 0 3] ^ 255}]
dict set tables [output_net $write_register] [expr {[variable_table 1 3] ^ 255}]
dict set tables [output_net $reset_register] [expr {[variable_table 2 3] ^ 255}]
set tables [net_functions $tables 3 6]
set strobe [expr {[variable_table 0 3] & [variable_table 1 3]}]
set strobe_or_reset [expr {$strobe | [variable_table 2 3]}]
dict set literal write_low [concat [nets_with_table $tables [expr {$strobe ^ 255}]] \
  [nets_with_table $tables [expr {$strobe_or_reset ^ 255}]]]
puts "eco write strobe: [llength [dict get $literal write_low]] nets of its inverse"

# core reset in both polarities
set tables [dict create [output_net $reset_register] 1]
set tables [net_functions $tables 1 12]
dict set literal reset_low [nets_with_table $tables 1]
dict set literal reset_high [nets_with_table $tables 2]
puts "eco reset: [llength [dict get $literal reset_high]] nets high, [llength [dict get $literal reset_low]] low"

# The output register is free when map_valid is low or map_ready high. That
# net is taken after the base's hold cells on map_ready, whose minimum input
# delay of 0 would otherwise miss hold at the flag by hundreds of ps.
set tables {}
dict set tables [output_net $map_valid_register] [expr {[variable_table 0 2] ^ 15}]
dict set tables $map_ready_net [variable_table 1 2]
set tables [net_functions $tables 2 6]
set free [expr {([variable_table 0 2] ^ 15) | [variable_table 1 2]}]
dict set literal out_free [nets_with_table $tables $free]
puts "eco output register free: [llength [dict get $literal out_free]] nets"
foreach name [dict keys $literal] {
  if {![llength [dict get $literal $name]]} {
    error "no net carries $name"
  }
}
dict set literal read_old [list $read_old]

# The new logic. Each entry is a cell kind, its input pins with their
# signals, its output signal and the place that it goes beside: the read
# data's D logic or the flag's flip-flop. Address 0x1A is decoded from pairs
# of bits. The flag's next state is ~reset & (stall | flag & ~clear). The
# free signal arrives last, 500 ps after the clock at the port, so it enters
# the gate that drives D: next = OAI21(out_free, reset, ~(flag & ~clear &
# ~reset)). Read data bit 0 becomes old | hit & flag.
set logic {
  pair_76  NAND2x1 {A address_7_low B address_6_low}          pair_76_n  read
  pair_52  NAND2x1 {A address_5_low B address_2_low}          pair_52_n  read
  pair_43  NAND2x1 {A address_4_high B address_3_high}        pair_43_n  read
  pair_10  NAND2x1 {A address_1_high B address_0_low}         pair_10_n  read
  upper    NOR2x1  {A pair_76_n B pair_52_n}                  upper_hit  read
  lower    NOR2x1  {A pair_43_n B pair_10_n}                  lower_hit  read
  hit      NAND2x1 {A upper_hit B lower_hit}                  hit_n      read
  clear    NOR2x1  {A write_low B hit_n}                      clear      read
  read_old INVx1   {A read_old}                               read_old_n read
  read_new OAI21x1 {A1 hit_n A2 flag_n B read_old_n}          read_new   read
  held     NOR2x1  {A flag_n B clear}                         held       flop
  held_n   NAND2x1 {A held B reset_low}                       held_n     flop
  next     OAI21x1 {A1 out_free A2 reset_high B held_n}       next       flop
}

# A decode signal that an existing net already carries is taken from that
# net, and the gates that only built it are left out.
set signal_table {}
for {set bit 0} {$bit < $address_bits} {incr bit} {
  set high [variable_table $bit $address_bits]
  dict set signal_table address_${bit}_high $high
  dict set signal_table address_${bit}_low [expr {$high ^ $mask}]
}
set kept_logic {}
foreach {name kind pins output anchor} $logic {
  set values {}
  foreach {pin signal} $pins {
    if {![dict exists $signal_table $signal]} {
      set values ""
      break
    }
    dict set values $pin [dict get $signal_table $signal]
  }
  if {$values ne ""} {
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} [pin_function ${kind}_ASAP7_75t_[setting TOP_SPARE_FLAVOUR] Y] \
      {[dict get $values &]} expression
    set table [expr "([string map {! ~ * & + |} [subst $expression]]) & $mask"]
    dict set signal_table $output $table
    set existing [nets_with_table $address_tables $table]
    if {[llength $existing]} {
      dict set literal $output $existing
      puts "eco decode: $output taken from [llength $existing] existing nets, [[lindex $existing 0] getName] first"
      continue
    }
  }
  lappend kept_logic $name $kind $pins $output $anchor
}
set logic {}
while 1 {
  set read_signals {next read_new}
  foreach {name kind pins output anchor} $kept_logic {
    foreach {pin signal} $pins {
      lappend read_signals $signal
    }
  }
  set logic {}
  foreach {name kind pins output anchor} $kept_logic {
    if {$output in $read_signals} {
      lappend logic $name $kind $pins $output $anchor
    }
  }
  if {[llength $logic] == [llength $kept_logic]} break
  set kept_logic $logic
}

# spare cells by kind, with their clusters
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set free 0
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && $net ne "NULL"
        && ![string match spare_*_tie_lo [$net getName]]} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares $kind $inst
  }
}
set used {}
proc take_spare {kind x y} {
  global spares used
  set kind [string tolower $kind]
  set best ""
  set best_distance 0
  foreach inst [expr {[dict exists $spares $kind] ? [dict get $spares $kind] : {}}] {
    if {[dict exists $used $inst]} continue
    lassign [instance_point $inst] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $kind left"
  }
  dict set used $best 1
  return $best
}

# The stall is the one input with a short budget: map_ready has 500 ps of
# input delay, and the free signal leaves the output stage about 250 ps
# before the next edge at SS. The flag's flip-flop is therefore the spare
# nearest to that signal's driver, and the read-back and the clear, which
# have a whole cycle, cross the bottom strip. Only a spare whose clock leaf
# holds a chained register can join a chain on its own leaf.
set free_net [lindex [dict get $literal out_free] 0]
lassign [driver_point $free_net] free_x free_y
set flop ""
set best 0
foreach inst [dict get $spares sdfhx1] {
  set leaf [[$inst findITerm CLK] getNet]
  set chained 0
  foreach iterm [$leaf getITerms] {
    set other [$iterm getInst]
    if {$other ne $inst && ![string match spare_* [$other getName]] && [regexp {^SDFH} [[$other getMaster] getName]]
        && [[$other findITerm SI] getNet] ne "NULL"} {
      incr chained
    }
  }
  if {!$chained} continue
  lassign [instance_point $inst] x y
  set distance [expr {abs($x - $free_x) + abs($y - $free_y)}]
  if {$flop eq "" || $distance < $best} {
    set flop $inst
    set best $distance
  }
}
dict set used $flop 1
lassign [instance_point $flop] flop_x flop_y
puts [format "eco flag flip-flop %s at %.1f %.1f um, %.1f um from the free signal's driver" [$flop getName] \
  [um $flop_x] [um $flop_y] [um $best]]

# each gate takes the nearest free spare of its kind to its place
set anchors [dict create flop [instance_point $flop] read [driver_point $read_old]]
set cells {}
foreach {name kind pins output anchor} $logic {
  dict set cells $name [take_spare $kind {*}[dict get $anchors $anchor]]
}

# the plan, with the existing nets nearest to each cell
set nets_changed {}
set nets_touched {}
set held_nets {}
set held_cells {}
proc release {object kind} {
  global held_nets held_cells
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    if {$kind eq "net"} {
      dict set held_nets $object 1
    } else {
      dict set held_cells $object 1
    }
  }
}
proc change_net {net} {
  global nets_changed nets_touched
  release $net net
  dict set nets_changed $net 1
  dict set nets_touched [$net getName] 1
}
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    change_net $old
    $iterm disconnect
  }
  change_net $net
  $iterm connect $net
}

set signal_net [dict create flag_n [odb::dbNet_create $block map_stalled_flag_n]]
foreach {name kind pins output anchor} $logic {
  dict set signal_net $output [odb::dbNet_create $block map_stalled_$output]
}
foreach {name kind pins output anchor} $logic {
  set inst [dict get $cells $name]
  release $inst cell
  lassign [instance_point $inst] x y
  set connected {}
  foreach {pin signal} $pins {
    if {[dict exists $signal_net $signal]} {
      set net [dict get $signal_net $signal]
    } else {
      set net [nearest_net [dict get $literal $signal] $x $y]
    }
    reconnect [$inst findITerm $pin] $net
    lappend connected "$pin [$net getName]"
  }
  reconnect [$inst findITerm Y] [dict get $signal_net $output]
  set cluster [lindex [split [$inst getName] _] 1]
  puts [format "eco spare %-10s %-8s %s (cluster %s, %.1f %.1f um): %s -> %s" $name $kind [$inst getName] $cluster \
    [um $x] [um $y] [join $connected {, }] [[dict get $signal_net $output] getName]]
}

# the flip-flop and read data bit 0
release $flop cell
reconnect [$flop findITerm D] [dict get $signal_net next]
reconnect [$flop findITerm QN] [dict get $signal_net flag_n]
reconnect [$read_register findITerm D] [dict get $signal_net read_new]

# The flip-flop joins the chain just ahead of the nearest chained register
# on its own clock leaf, so that both new shift links launch and capture on
# one leaf net.
set leaf [[$flop findITerm CLK] getNet]
set nearest ""
set best 0
foreach iterm [$leaf getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $flop || [string match spare_* [$inst getName]] || ![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq "NULL"} continue
  lassign [instance_point $inst] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$nearest eq "" || $distance < $best} {
    set nearest $inst
    set best $distance
  }
}
set link [[$nearest findITerm SI] getNet]
reconnect [$flop findITerm SI] $link
reconnect [$flop findITerm SE] [[$nearest findITerm SE] getNet]
reconnect [$nearest findITerm SI] [dict get $signal_net flag_n]
puts [format "eco scan: %s stitched ahead of %s on leaf %s, %.1f um apart" [$flop getName] [$nearest getName] \
  [$leaf getName] [um $best]]

# A new net whose farthest load is more than repeater_um from its driver
# gets BUFx4f spares spread along the way, the first beside the driver, and
# its far loads move to the last one. Near loads stay on the driver.
set repeater_um 120.0
foreach signal [dict keys $signal_net] {
  set net [dict get $signal_net $signal]
  lassign [driver_point $net] driver_x driver_y
  set far {}
  set span 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set span [expr {max($span, $distance)}]
    if {[um $distance] > $repeater_um / 2} {
      lappend far $iterm
    }
  }
  if {[um $span] <= $repeater_um} continue
  set far_x [expr {[tcl::mathop::+ {*}[lmap iterm $far {lindex [$iterm getAvgXY] 1}]] / [llength $far]}]
  set far_y [expr {[tcl::mathop::+ {*}[lmap iterm $far {lindex [$iterm getAvgXY] 2}]] / [llength $far]}]
  set count [expr {int(ceil([um $span] / $repeater_um))}]
  set source $net
  set chain {}
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set buffer [take_spare BUFx4f [expr {$driver_x + $fraction * ($far_x - $driver_x)}] \
                                  [expr {$driver_y + $fraction * ($far_y - $driver_y)}]]
    release $buffer cell
    dict set cells repeat_${signal}_$index $buffer
    set output [odb::dbNet_create $block map_stalled_${signal}_far_$index]
    dict set signal_net ${signal}_far_$index $output
    reconnect [$buffer findITerm A] $source
    reconnect [$buffer findITerm Y] $output
    lappend chain "[$buffer getName] (cluster [lindex [split [$buffer getName] _] 1])"
    set source $output
  }
  foreach iterm $far {
    reconnect $iterm $source
  }
  puts [format "eco repeaters on %s, %.0f um: %s for %d of its loads" [$net getName] [um $span] [join $chain {, }] [llength $far]]
}

# the changed cells and nets are held again
proc hold_again {} {
  global held_nets held_cells
  foreach object [concat [dict keys $held_nets] [dict keys $held_cells]] {
    $object setDoNotTouch 1
  }
}
foreach inst [concat [dict values $cells] [list $flop]] {
  dict set held_cells $inst 1
}
hold_again

set kinds {}
foreach inst [concat [dict values $cells] [list $flop]] {
  regexp {^spare_([0-9]+)_([a-z0-9]+)_} [$inst getName] -> cluster kind
  dict lappend kinds $kind $cluster
}
dict for {kind clusters} $kinds {
  puts [format "eco spares used %-8s %2d in clusters %s" $kind [llength $clusters] [join [lsort $clusters] { }]]
}
puts "eco spares used: [llength [concat [dict values $cells] [list $flop]]]"
puts "eco nets changed: [dict size $nets_changed]"
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $nets_changed]] {
  puts "eco net changed: [$net getName] ([llength [$net getITerms]] pins)"
}
write_eco_stage eco_1_patch

# Nets whose pins changed are estimated from placement, every other net
# keeps the base's extraction.
proc estimate_changed {spef label} {
  global eco_build nets_changed
  set touched {}
  foreach net [dict keys $nets_changed] {
    dict set touched [plain [$net getName]] 1
  }
  set spef_in [open $spef]
  set spef_out [open $eco_build/${label}_kept.spef w]
  set names {}
  set skip 0
  while {[gets $spef_in line] >= 0} {
    if {[regexp {^\*([0-9]+) (\S+)$} $line -> id name]} {
      dict set names "*$id" [plain $name]
    } elseif {[regexp {^\*D_NET (\S+)} $line -> key]} {
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : [plain $key]}]
      set skip [dict exists $touched $name]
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
    read_spef -corner $corner $eco_build/${label}_kept.spef
  }
}

# worst slack at a pin, in ps
proc pin_slack {pin side corner} {
  set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $side -corner $corner] 0]
  if {$path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path slack]]
}

proc report_path {label pin} {
  set line [format "eco path %-24s %s:" $label [plain $pin]]
  foreach {side corner} {max ss min ff} {
    set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $side -corner $corner] 0]
    if {$path eq ""} {
      append line " $corner none"
      continue
    }
    append line [format " %s %s arrival %.1f ps slack %.1f ps from %s;" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui [$path data_arrival_time]] [sta::time_sta_ui [$path slack]] [plain [get_full_name [get_property $path startpoint]]]]
  }
  puts $line
}

proc report_change {label} {
  global flop nearest read_register signal_net
  report_path "flag next state" [$flop getName]/D
  report_path "read data bit 0" [$read_register getName]/D
  foreach {side corner} {max ss min ff} {
    set path [lindex [find_timing_paths -from [get_ports map_ready] -to [get_pins [$flop getName]/D] \
      -path_delay $side -corner $corner] 0]
    puts [format "eco path stall from map_ready %s: arrival %.1f ps, slack %.1f ps" $corner \
      [sta::time_sta_ui [$path data_arrival_time]] [sta::time_sta_ui [$path slack]]]
  }
  unset_case_analysis [get_ports scan_en]
  report_path "scan link in" [$flop getName]/SI
  report_path "scan link out" [$nearest getName]/SI
  set_case_analysis 0 [get_ports scan_en]
  set worst 0.0
  set where ""
  foreach net [dict values $signal_net] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set where [$iterm getName]
      }
    }
  }
  puts [format "eco slew %s: worst %.1f ps at SS on the new nets, at %s" $label $worst [plain $where]]
}

estimate_changed $::env(ECO_START_SPEF) patch
report_top_corners patch
report_change patch
report_classes patch

# Hold at FF under the goal and margin_ps is repaired at the endpoint with
# a hold-delay spare from the nearest cluster, one or two a round. Setup at
# SS must keep the goal through it.
set repairs {}
proc repair_hold {label margin_ps {pins {}}} {
  global block hold_goal_ps repairs signal_net held_cells
  unset_case_analysis [get_ports scan_en]
  set to [expr {[llength $pins] ? [list -to [lmap pin $pins {get_pins $pin}]] : {}}]
  set paths [find_timing_paths {*}$to -path_delay min -corner ff -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [expr {$hold_goal_ps + $margin_ps}]]
  set count 0
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [sta::time_sta_ui [$path slack]]
    set setup [pin_slack $name max ss]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      puts [format "eco hold %s: %s at %.1f ps is a port, left" $label $name $slack]
      continue
    }
    lassign [instance_point [$iterm getInst]] x y
    set spare [take_spare HB2xp67 $x $y]
    release $spare cell
    set index [llength $repairs]
    set net [odb::dbNet_create $block map_stalled_hold_$index]
    dict set signal_net hold_$index $net
    reconnect [$spare findITerm A] [$iterm getNet]
    reconnect [$spare findITerm Y] $net
    reconnect $iterm $net
    dict set held_cells $spare 1
    set entry [format "%s: %s hold %.1f ps, setup %.1f ps, %s from cluster %s" $label [plain $name] $slack \
      [expr {$setup eq "" ? 0.0 : $setup}] [$spare getName] [lindex [split [$spare getName] _] 1]]
    lappend repairs $entry
    puts "eco hold repair $entry"
    incr count
  }
  set_case_analysis 0 [get_ports scan_en]
  hold_again
  puts "eco hold $label: $count endpoints repaired"
  return $count
}

# Hold is repaired only on the extraction after routing. The placement
# estimate of the long new nets read 60 to 120 ps less delay than their
# routed wires, and a repair on it put two hold cells on read data bit 0,
# which had +125 ps of hold once routed.

# The changed nets are routed in a scratch session from the patched DEF,
# and their wiring is spliced back from its DEF, so that every other wire
# keeps its shapes. Only the subset of DEF routing that the router writes is
# read: layers, points with an extension, vias and patches.
proc splice_net {net statement} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set tokens [regexp -all -inline {\S+} $statement]
  set index [lsearch -exact $tokens ROUTED]
  if {$index < 0} {
    return
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set x 0
  set y 0
  set new_path 1
  for {incr index} {$index < [llength $tokens]} {incr index} {
    set token [lindex $tokens $index]
    if {$new_path} {
      $encoder newPath [$tech findLayer $token] ROUTED
      set new_path 0
      continue
    }
    switch -- $token {
      NEW {
        set new_path 1
      }
      TAPER {}
      ( {
        set end [lsearch -start $index -exact $tokens )]
        set values [lrange $tokens [expr {$index + 1}] [expr {$end - 1}]]
        if {[lindex $values 0] ne "*"} {
          set x [lindex $values 0]
        }
        if {[lindex $values 1] ne "*"} {
          set y [lindex $values 1]
        }
        if {[llength $values] == 3} {
          $encoder addPoint $x $y [lindex $values 2]
        } else {
          $encoder addPoint $x $y
        }
        set index $end
      }
      RECT {
        $encoder addRect {*}[lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
        incr index 6
      }
      + - ; {
        break
      }
      default {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } elseif {[$block findVia $token] ne "NULL"} {
          $encoder addVia [$block findVia $token]
        } else {
          error "[$net getName]: $token in its routing is no via"
        }
      }
    }
  }
  $encoder end
}

set nets_rerouted {}
proc route_changed {label} {
  global eco_build nets_changed nets_rerouted
  set names {}
  foreach net [dict keys $nets_changed] {
    lappend names [$net getName]
    dict set nets_rerouted [$net getName] 1
  }
  write_def $eco_build/${label}_patched.def
  set file [open $eco_build/${label}_nets.txt w]
  puts $file [join [lsort $names] \n]
  close $file
  set ::env(ROUTE_DEF) $eco_build/${label}_patched.def
  set ::env(ROUTE_NETS) $eco_build/${label}_nets.txt
  set ::env(ROUTE_ROUTED_DEF) $eco_build/${label}_routed.def
  set ::env(ROUTE_DRC) $eco_build/reports/${label}_drc.rpt
  if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(ECO_THREADS) \
                $::env(TOP_HOME)/eco/map_stalled_route.tcl > $eco_build/logs/${label}.log 2>@1} message]} {
    error "$label: the scratch route failed, see $eco_build/logs/${label}.log ($message)"
  }
  set log [open $eco_build/logs/${label}.log]
  foreach line [split [read $log] \n] {
    if {[regexp {^route|DRT-0199} $line]} {
      puts "eco $label: $line"
    }
  }
  close $log

  set file [open $eco_build/${label}_routed.def]
  set text [read $file]
  close $file
  set text [string range $text [string first "\nNETS " $text] end]
  foreach net [dict keys $nets_changed] {
    set begin [string first "\n    - [$net getName] " $text]
    if {$begin < 0} {
      error "$label: [$net getName] is not in the routed DEF"
    }
    set end [string first ";\n" $text $begin]
    splice_net $net [string range $text $begin $end]
  }
  puts "eco $label: [llength $names] nets routed and spliced"
  set nets_changed {}
}

proc extract_eco {name} {
  global eco_build
  set ::env(EXTRACT_DB) $eco_build/$name.odb
  set ::env(EXTRACT_SPEF) $eco_build/$name.spef
  if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(ECO_THREADS) \
                $::env(TOP_HOME)/eco/map_stalled_extract.tcl > $eco_build/logs/${name}_extract.log 2>@1} message]} {
    error "$name: the extraction failed, see $eco_build/logs/${name}_extract.log ($message)"
  }
  foreach corner [sta::scenes] {
    read_spef -corner $corner $eco_build/$name.spef
  }
}

file mkdir $eco_build/logs
route_changed eco_2_route
write_eco_stage eco_2_route
extract_eco eco_2_route
report_top_corners routed
report_change routed
report_classes routed

# every endpoint under the goal repaired on the extraction, then routed
for {set round 0} {$round < 2} {incr round} {
  if {![repair_hold "routed $round" 0]} break
  route_changed eco_3_hold_$round
  write_eco_stage eco_3_hold_$round
  extract_eco eco_3_hold_$round
  report_top_corners "hold $round"
  report_change "hold $round"
  report_classes "hold $round"
}
check_placement -verbose

# nothing but metal may have changed
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    puts "eco added: $name"
    incr added
    continue
  }
  lassign [dict get $start $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    puts "eco resized: $name"
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    puts "eco moved: $name"
    incr moved
  }
}
set removed [expr {[dict size $start] - ([llength [$block getInsts]] - $added)}]
puts "eco cells added $added, removed $removed, resized $resized, moved $moved"
if {$added || $removed || $resized || $moved} {
  error "the ECO changed cells, not only metal"
}

write_eco_stage 6_final
write_def $eco_build/6_final.def
write_verilog $eco_build/6_final.v
write_sdc -no_timestamp $eco_build/6_final.sdc
file copy -force $eco_build/[expr {$round ? "eco_3_hold_[expr {$round - 1}]" : "eco_2_route"}].spef $eco_build/6_final.spef
puts "wrote $eco_build/6_final.def, 6_final.v, 6_final.sdc and 6_final.spef"

report_top_corners final
report_classes final
unset_case_analysis [get_ports scan_en]
report_hold_shift "base to eco" $hold_before [hold_endpoints ff [setting TOP_ECO_SHIFT_WINDOW_PS] $regions]
set_case_analysis 0 [get_ports scan_en]
puts "eco nets changed: [dict size $nets_touched]"
puts "eco nets rerouted: [dict size $nets_rerouted]"
foreach name [lsort [dict keys $nets_rerouted]] {
  puts "eco net rerouted: $name"
}
puts "eco hold repairs: [llength $repairs]"
foreach entry $repairs {
  puts "eco hold repair $entry"
}
unset_case_analysis [get_ports scan_en]
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
set_case_analysis 0 [get_ports scan_en]
puts [format "eco goals: setup %.1f ps at SS against %.1f, hold %.1f ps at FF against %.1f" \
  $setup $setup_goal_ps $hold $hold_goal_ps]
