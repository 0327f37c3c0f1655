# A small placed top for the spare cases: the partitions' committed
# abstract, the pll blockage, registers and the top's spare plan.
set root [file normalize [file dirname [info script]]/../../..]
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $root/views/lde_strip.lef

# the top's spare plan
set settings {}
set file [open $root/flow/clackamas_lde/config.mk]
while {[gets $file line] >= 0} {
  if {[regexp {^export\s+(TOP_\w+)\s*=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $file
set mix [dict get $settings TOP_SPARE_MIX]
set tie [dict get $settings TOP_SPARE_TIE]
set flavour [dict get $settings TOP_SPARE_FLAVOUR]
set column [dict get $settings TOP_COLUMN_WIDTH]
set channel [dict get $settings TOP_CHANNEL_WIDTH]
lassign [dict get $settings TOP_PLL_SIZE] pll_width pll_height
set halo [dict get $settings TOP_PLL_HALO]

# die, rows and partitions along the top edge
set db [ord::get_db]
set netlist [file rootname $::env(CASE_OUTPUT)].v
set file [open $netlist w]
puts $file "module clackamas_lde (clk);\n  input clk;\nendmodule"
close $file
read_verilog $netlist
link_design clackamas_lde
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [$db findMaster lde_strip]
set strip_width [expr {[$strip getWidth] / double($dbu)}]
set strip_height [expr {[$strip getHeight] / double($dbu)}]
set width [expr {2 * $column + 4 * $strip_width + 3 * $channel}]
set width [expr {ceil($width / 0.054) * 0.054}]
set height [expr {$strip_height + 50.76}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
for {set index 0} {$index < 4} {incr index} {
  set inst [odb::dbInst_create $block $strip u_strip$index]
  set x [expr {$column + $index * ($strip_width + $channel)}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round(($height - $strip_height) * $dbu)}]
  $inst setPlacementStatus FIRM
}

# pll keep-out with its halo
set centre [expr {$width / 2}]
set pll_left [expr {$centre - $pll_width / 2 - $halo}]
set pll_right [expr {$centre + $pll_width / 2 + $halo}]
set pll_top [expr {$pll_height + $halo}]
odb::dbBlockage_create $block [expr {round($pll_left * $dbu)}] 0 [expr {round($pll_right * $dbu)}] \
  [expr {round($pll_top * $dbu)}]

# supplies and the clock
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  add_global_connection -net $name -pin_pattern "^$name$" -[string tolower $type]
}
set clock [$block findNet clk]
$clock setSigType CLOCK

proc snap {value step} {
  global dbu
  return [expr {round(floor($value / $step) * $step * $dbu)}]
}

proc place {inst x y} {
  $inst setLocation [snap $x 0.054] [snap $y 0.27]
  $inst setPlacementStatus PLACED
}

# registers every 12 um over the left column, the bottom strip and the
# right margin, clear of the keep-out
set register [$db findMaster SDFHx1_ASAP7_75t_L]
set count 0
set bottom_top [expr {$height - $strip_height - 3}]
for {set y 4} {$y < $height - 4} {incr y 12} {
  for {set x 4} {$x < $width - 4} {incr x 12} {
    set in_column [expr {$x < $column - 3 || $x > $width - $column + 3}]
    set in_bottom [expr {$y < $bottom_top && ($x < $pll_left - 2 || $x > $pll_right + 2 || $y > $pll_top + 2)}]
    if {!$in_column && !$in_bottom} continue
    set inst [odb::dbInst_create $block $register register_$count]
    place $inst $x $y
    [$inst findITerm CLK] connect $clock
    incr count
  }
}
puts "registers: $count"

# Spare clusters: three in the column, twelve along the bottom strip, two
# in the right margin and four more among the bottom strip's registers.
set points {}
foreach y {20 65 110} {
  lappend points [list 3 $y]
}
set step [expr {($width - 2 * $column) / 12.0}]
for {set index 0} {$index < 12} {incr index} {
  set x [expr {$column + ($index + 0.3) * $step}]
  if {$x > $pll_left - 12 && $x < $pll_right + 2} {
    set x [expr {$x < $centre ? $pll_left - 12 : $pll_right + 2}]
  }
  lappend points [list $x [expr {$index % 2 ? 10 : 36}]]
}
lappend points [list [expr {$width - $column + 3}] 40] [list [expr {$width - $column + 3}] 100]
foreach x {60 120 300 380} {
  lappend points [list $x 32]
}

set kinds [concat [list $tie 1] $mix]
set cluster 0
set spares {}
foreach point $points {
  lassign $point x y
  set label [format spare_%02d $cluster]
  set tie_net [odb::dbNet_create $block ${label}_tie_lo]
  set left $x
  foreach {kind number} $kinds {
    set master [$db findMaster ${kind}_ASAP7_75t_$flavour]
    for {set index 0} {$index < $number} {incr index} {
      set name [expr {$kind eq $tie ? "${label}_tie" : "${label}_[string tolower $kind]_$index"}]
      set inst [odb::dbInst_create $block $master $name]
      if {$x - $left > 6} {
        set x $left
        set y [expr {$y + 0.27}]
      }
      place $inst $x $y
      set x [expr {$x + [$master getWidth] / double($dbu) + 0.054}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {$kind eq $tie && [$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $tie_net
        } elseif {[$mterm getName] eq "CLK"} {
          $iterm connect $clock
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      lappend spares $inst
    }
  }
  incr cluster
}

# held once connected, since global_connect skips dont_touch cells
global_connect
foreach inst $spares {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_lo [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spare clusters: $cluster"
write_db $::env(CASE_OUTPUT)
