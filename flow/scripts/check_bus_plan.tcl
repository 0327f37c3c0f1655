set failures 0
set strips {u_strip0 u_strip1 u_strip2 u_strip3}
set runs {func_SS shift_SS func_FF shift_FF}

proc stop {reason} {
  puts "bus plan: $reason"
  puts "bus plan: FAIL"
  exit 1
}

proc miss {reason} {
  puts "bus plan: $reason"
  incr ::failures
}

foreach name {BUS_PLAN_DB BUS_PLAN_DOC BUS_PLAN_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach path [list $::env(BUS_PLAN_DB) $::env(BUS_PLAN_DOC)] {
  if {![file isfile $path]} {
    stop "missing $path"
  }
}

# tables of the document: each a list of rows, each row a list of cells,
# the header first
proc read_tables {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set tables {}
  set index 0
  while {$index < [llength $lines]} {
    set line [lindex $lines $index]
    if {![regexp {^=+( +=+)+\s*$} $line]} {
      incr index
      continue
    }
    set spans {}
    set start 0
    while {[regexp -start $start -indices {=+} $line span]} {
      lappend spans $span
      set start [expr {[lindex $span 1] + 1}]
    }
    set rows {}
    set rules 1
    incr index
    while {$index < [llength $lines] && $rules < 3} {
      set line [lindex $lines $index]
      if {[regexp {^=+( +=+)+\s*$} $line]} {
        incr rules
      } elseif {[string trim $line] ne ""} {
        set cells {}
        set count [llength $spans]
        for {set column 0} {$column < $count} {incr column} {
          set first [lindex $spans $column 0]
          set last [expr {$column == $count - 1 ? "end" : [lindex $spans [expr {$column + 1}] 0] - 1}]
          lappend cells [string trim [string map {`` ""} [string range $line $first $last]]]
        }
        lappend rows $cells
      }
      incr index
    }
    lappend tables $rows
  }
  return $tables
}

proc bus_key {name} {
  return [string map {" " _} [string tolower $name]]
}

set bus_header {bus {partition ports} direction width {top end}}
set plan_header {bus layers {over partitions} stations {station area} feedthroughs {span (um)} {setup (ps)} {hold (ps)}}
set bus_table {}
set plan_table {}
foreach table [read_tables $::env(BUS_PLAN_DOC)] {
  set header [lindex $table 0]
  if {$header eq $bus_header} {
    set bus_table $table
  } elseif {$header eq $plan_header} {
    set plan_table $table
  }
}
if {![llength $bus_table] || ![llength $plan_table]} {
  stop "no table with the columns '[join $bus_header ", "]' or none with '[join $plan_header ", "]' in $::env(BUS_PLAN_DOC)"
}

set buses {}
foreach row [lrange $bus_table 1 end] {
  lassign $row name ports direction width end
  set ports [split [string map {" " ""} $ports] ","]
  if {[llength $row] != 5 || $direction ni {in out both} || ![string is integer -strict $width] || $end eq ""} {
    miss "unparsed row of the table of buses: $row"
    continue
  }
  dict set buses [bus_key $name] [dict create ports $ports direction $direction width $width end $end]
}

# the plan of each bus
proc layer_range {text} {
  if {[regexp {^M(\d+)$} $text -> low]} {
    return [list $low $low]
  }
  if {[regexp {^M(\d+)-M(\d+)$} $text -> low high] && $low <= $high} {
    return [list $low $high]
  }
  return ""
}

proc floor_value {text} {
  if {$text eq "untimed" || [string is double -strict $text]} {
    return $text
  }
  return ""
}

set plans {}
foreach row [lrange $plan_table 1 end] {
  lassign $row name layers over stations area feedthroughs span setup hold
  set bus [bus_key $name]
  set plan [dict create layers [layer_range $layers] over [layer_range $over] stations $stations \
    area $area feedthroughs $feedthroughs span $span setup [floor_value $setup] hold [floor_value $hold]]
  set parsed [expr {[llength $row] == 9 && [llength [dict get $plan layers]] && [llength [dict get $plan over]]
    && [string is integer -strict $stations] && [string is integer -strict $feedthroughs]
    && [string is double -strict $span] && [dict get $plan setup] ne "" && [dict get $plan hold] ne ""}]
  if {$parsed} {
    set parsed [expr {($stations == 0) == ($area eq "none") && $area in {none {left of partition} {bottom strip}}}]
  }
  if {!$parsed} {
    miss "unparsed row of the plan: $row"
    continue
  }
  if {![dict exists $buses $bus]} {
    miss "plan for '$name', which is in no row of the table of buses"
    continue
  }
  if {[dict exists $plans $bus]} {
    miss "plan for '$name' given twice"
    continue
  }
  dict set plans $bus $plan
}
dict for {bus entry} $buses {
  if {![dict exists $plans $bus]} {
    miss "no plan for bus [string map {_ " "} $bus]"
  }
}

# Stage slack from flat timing, the worst of every run. A stage is named by
# where it is captured, and the clock takes the worst stage of its strip.
set figures {}
foreach run $runs {
  set path $::env(BUS_PLAN_REPORTS)/$run.rpt
  if {![file isfile $path]} {
    miss "missing flat timing report $path"
    continue
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  if {![llength [lsearch -all -regexp $lines {^flat_timing \S+ \S+: (PASS|FAIL)}]]} {
    miss "flat timing report $path has no verdict"
  }
  set start [lsearch -regexp $lines {^bus stages }]
  if {$start < 0} {
    miss "flat timing report $path has no bus stages"
    continue
  }
  set number {(-?\d+(?:\.\d+)?|none)}
  set count 0
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {[string trim $line] eq ""} break
    incr count
    if {[regexp "^bus (u_strip\\d) +(\\S+) +pins +\\d+ stations +\\d+ setup $number hold $number\$" $line -> strip bus setup hold]} {
      if {$bus ne "clock"} continue
      set stage all
    } elseif {![regexp "^stage (u_strip\\d) +(\\S+) +(station|partition|top) +pins +\\d+ setup $number hold $number\$" $line \
        -> strip bus stage setup hold]} {
      miss "unparsed line in $path: $line"
      continue
    }
    dict set figures $strip $bus $stage $run [list $setup $hold]
  }
  if {!$count} {
    miss "flat timing report $path has an empty bus stages section"
  }
}

read_db $::env(BUS_PLAN_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# areas of the top, from the partitions' outlines
set outlines {}
foreach strip $strips {
  set inst [$block findInst $strip]
  if {$inst eq "NULL"} {
    stop "no instance $strip in $::env(BUS_PLAN_DB)"
  }
  set box [$inst getBBox]
  dict set outlines $strip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc region {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set left [lindex [dict get $::outlines u_strip0] 0]
  set bottom [lindex [dict get $::outlines u_strip0] 1]
  if {$x < $left} {
    return "left column"
  }
  if {$y < $bottom} {
    return "bottom strip"
  }
  for {set index 1} {$index < 4} {incr index} {
    set previous [lindex [dict get $::outlines u_strip[expr {$index - 1}]] 2]
    set next [lindex [dict get $::outlines u_strip$index] 0]
    if {$x >= $previous && $x < $next} {
      return "channel $index"
    }
  }
  if {$x >= [lindex [dict get $::outlines u_strip3] 2]} {
    return "right margin"
  }
  return "over a partition"
}
set region_order {{left column} {channel 1} {channel 2} {channel 3} {bottom strip} {right margin} {over a partition}}

# the area that the plan names for the stations of one strip
proc planned_area {area strip} {
  set index [string index $strip end]
  if {$area eq "left of partition"} {
    return [expr {$index == 0 ? "left column" : "channel $index"}]
  }
  return $area
}

# The partition's pins reach this far inside its outline. Wire of the top
# closer to the outline than that belongs to a pin, not to a crossing.
set pin_depth 0
set master [[$block findInst u_strip0] getMaster]
set master_width [$master getWidth]
set master_height [$master getHeight]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set depth [tcl::mathfunc::min [$box xMax] [$box yMax] \
        [expr {$master_width - [$box xMin]}] [expr {$master_height - [$box yMin]}]]
      set pin_depth [expr {max($pin_depth, $depth)}]
    }
  }
}

# how far a box reaches inside the nearest partition outline
proc depth_over_partitions {x1 y1 x2 y2} {
  set deepest 0
  dict for {strip outline} $::outlines {
    lassign $outline left bottom right top
    set a [expr {max($x1, $left)}]
    set b [expr {min($x2, $right)}]
    set c [expr {max($y1, $bottom)}]
    set d [expr {min($y2, $top)}]
    if {$a > $b || $c > $d} continue
    set middle_x [expr {($left + $right) / 2.0}]
    set middle_y [expr {($bottom + $top) / 2.0}]
    set x [expr {min(max($middle_x, $a), $b)}]
    set y [expr {min(max($middle_y, $c), $d)}]
    set depth [expr {min($x - $left, $right - $x, $y - $bottom, $top - $y)}]
    set deepest [expr {max($deepest, $depth)}]
  }
  return $deepest
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return ""
  }
  return $number
}

# Routing layers with a wire segment on them, and the layers of segments
# and vias over a partition. An empty result is a net without wire.
set decoder [odb::dbWireDecoder]
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set used {}
  set over {}
  set decoder $::decoder
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set layer [[$decoder getLayer] getName]
      if {$last ne "" && [depth_over_partitions {*}$last {*}$last] > $::pin_depth} {
        lappend over [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
      }
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $point ne $last} {
        lappend used $layer
        lassign $last x1 y1
        lassign $point x2 y2
        if {[depth_over_partitions [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
            [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]] > $::pin_depth} {
          lappend over $layer
        }
      }
      set last $point
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lappend used $layer
      if {$last ne "" && [depth_over_partitions {*}$last {*}$last] > $::pin_depth} {
        lappend over $layer
      }
    }
  }
  return [list [lsort -unique $used] [lsort -unique $over]]
}

proc layer_text {names} {
  set numbers [lsort -integer -unique [lmap name $names {layer_number $name}]]
  if {![llength $numbers]} {
    return "none"
  }
  if {[llength $numbers] == 1} {
    return "M[lindex $numbers 0]"
  }
  return "M[lindex $numbers 0]-M[lindex $numbers end]"
}

# the largest distance (um) from a driver of the net to one of its loads
proc net_span {net} {
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[$iterm isOutputSignal]} {
      lappend drivers [list $x $y]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers $point
    } else {
      lappend loads $point
    }
  }
  set span 0
  foreach driver $drivers {
    foreach load $loads {
      set distance [expr {abs([lindex $driver 0] - [lindex $load 0]) + abs([lindex $driver 1] - [lindex $load 1])}]
      set span [expr {max($span, $distance)}]
    }
  }
  return [expr {double($span) / $::micron}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}

# a gate, such as a synchronous reset, in front of the end's registers
proc gates_end {inst end} {
  if {$end in {logic port}} {
    return 0
  }
  set queue [list $inst]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set other [$load getInst]
        if {[is_register $other] && [string match "$end.*" [$other getName]]} {
          return 1
        }
        if {[is_repeater $other]} {
          lappend queue $other
        }
      }
    }
  }
  return 0
}

# Walk from one partition pin along the top's side of the bus, through
# repeaters and registers, to the end named for the bus. Gives the nets,
# repeaters, stations along the deepest path, feedthroughs and any wrong end.
proc walk {iterm direction end} {
  set nets {}
  set repeaters {}
  set stations {}
  set feedthroughs 0
  set problems {}
  set queue [list [list $iterm {}]]
  set visited {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] from passed
    set queue [lrange $queue 1 end]
    if {[dict exists $visited $from]} continue
    dict set visited $from 1
    set net [$from getNet]
    if {$net eq "NULL"} {
      lappend problems "[$from getName] is not connected"
      continue
    }
    lappend nets $net
    set reached {}
    foreach other [$net getITerms] {
      if {$other eq $from} continue
      if {($direction eq "in" && [$other isOutputSignal]) || ($direction eq "out" && [$other isInputSignal])} {
        lappend reached $other
      }
    }
    foreach bterm [$net getBTerms] {
      set io [$bterm getIoType]
      if {($direction eq "in" && $io eq "INPUT") || ($direction eq "out" && $io eq "OUTPUT")} {
        # a station register that ends a scan chain also drives its scan output
        if {$direction eq "out" && [llength $passed] && [string match scan_out* [$bterm getName]]} continue
        if {$end ne "port"} {
          lappend problems "reaches port [$bterm getName], not $end"
        }
        if {[llength $passed] >= [llength $stations]} {
          set stations $passed
        }
      }
    }
    foreach other $reached {
      set inst [$other getInst]
      set name [$inst getName]
      if {[[$inst getMaster] isBlock]} {
        incr feedthroughs
        continue
      }
      # a scan input continues a chain, not the bus
      if {$direction eq "out" && [is_register $inst] && [[$other getMTerm] getName] ne "D"} continue
      if {[is_repeater $inst]} {
        lappend repeaters $name
        foreach next [$inst getITerms] {
          if {($direction eq "in" && [$next isInputSignal]) || ($direction eq "out" && [$next isOutputSignal])} {
            lappend queue [list $next $passed]
          }
        }
        continue
      }
      set finished [expr {[string match "$end.*" $name] && [is_register $inst]}]
      if {!$finished && [is_register $inst]} {
        if {$direction eq "in"} {
          lappend queue [list [$inst findITerm D] [concat $passed [list $inst]]]
        } else {
          foreach next [$inst getITerms] {
            if {[$next isOutputSignal]} {
              lappend queue [list $next [concat $passed [list $inst]]]
            }
          }
        }
        continue
      }
      if {!$finished && $end ne "logic" && ![gates_end $inst $end]} {
        lappend problems "ends at $name ([[$inst getMaster] getName]), not $end"
      }
      if {$finished && ($end eq "logic" || $end eq "port")} {
        lappend problems "ends at register $name, not $end"
      }
      if {[llength $passed] >= [llength $stations]} {
        set stations $passed
      }
    }
  }
  return [dict create nets [lsort -unique $nets] repeaters [lsort -unique $repeaters] stations $stations \
    feedthroughs $feedthroughs problems [lsort -unique $problems]]
}

# every signal pin of the partition belongs to one bus
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set port [regsub {\[.*} [$mterm getName] ""]
  set owner ""
  dict for {bus entry} $buses {
    if {$port in [dict get $entry ports]} {
      set owner $bus
    }
  }
  if {$owner eq ""} {
    miss "partition port [$mterm getName] is in no bus of the table"
  }
}

# the stages that the plan gives a bus, by where each is captured
proc planned_stages {bus direction stations} {
  if {$bus eq "clock"} {
    return all
  }
  switch $direction {
    in {set stages partition}
    out {set stages top}
    both {set stages {partition top}}
  }
  if {$stations > 0} {
    set stages [concat station $stages]
  }
  return $stages
}

proc short {problems} {
  if {[llength $problems] > 4} {
    set problems [concat [lrange $problems 0 3] [list "[expr {[llength $problems] - 4}] more"]]
  }
  return [expr {[llength $problems] ? " ([join $problems "; "])" : ""}]
}

# one line for each bus and strip, then one for each of its stages
dict for {bus plan} $plans {
  set entry [dict get $buses $bus]
  set end [dict get $entry end]
  lassign [dict get $plan layers] lowest highest
  lassign [dict get $plan over] lowest_over highest_over
  foreach strip $strips {
    set problems {}

    # the pins of the bus on this copy, each walked
    set pins {}
    foreach iterm [[$block findInst $strip] getITerms] {
      set port [regsub {\[.*} [[$iterm getMTerm] getName] ""]
      if {$port in [dict get $entry ports] && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
    if {![llength $pins]} {
      lappend problems "not found, no connected pin of [join [dict get $entry ports] ", "]"
    } elseif {[llength $pins] != [dict get $entry width]} {
      lappend problems "width [llength $pins], plan [dict get $entry width]"
    }
    set nets {}
    set all_repeaters {}
    set most_repeaters 0
    set all_stations {}
    set depths {}
    set through 0
    foreach iterm $pins {
      set walked [walk $iterm [expr {[$iterm isInputSignal] ? "in" : "out"}] $end]
      lappend nets {*}[dict get $walked nets]
      lappend all_repeaters {*}[dict get $walked repeaters]
      set most_repeaters [expr {max($most_repeaters, [llength [dict get $walked repeaters]])}]
      lappend all_stations {*}[dict get $walked stations]
      lappend depths [llength [dict get $walked stations]]
      incr through [dict get $walked feedthroughs]
      foreach problem [dict get $walked problems] {
        lappend problems "[[$iterm getMTerm] getName] $problem"
      }
    }
    set all_repeaters [lsort -unique $all_repeaters]
    set depths [lsort -unique -integer $depths]

    # layers and spans
    set used {}
    set over {}
    set unrouted 0
    set longest 0.0
    set longest_net ""
    foreach net [lsort -unique $nets] {
      set found [wire_layers $net]
      if {$found eq ""} {
        incr unrouted
      }
      lappend used {*}[lindex $found 0]
      lappend over {*}[lindex $found 1]
      set span [net_span $net]
      if {$span > $longest} {
        set longest $span
        set longest_net [$net getName]
      }
    }
    if {$unrouted} {
      lappend problems "$unrouted nets have no wires"
    }
    foreach name [lsort -unique $used] {
      set number [layer_number $name]
      if {$number eq "" || $number < $lowest || $number > $highest} {
        lappend problems "wire on $name, plan M$lowest-M$highest"
      }
    }
    foreach name [lsort -unique $over] {
      set number [layer_number $name]
      if {$number eq "" || $number < $lowest_over || $number > $highest_over} {
        lappend problems "wire on $name over a partition, plan M$lowest_over-M$highest_over"
      }
    }
    if {$longest > [dict get $plan span]} {
      lappend problems [format "span %.1f um on net %s, plan at most %s um" $longest $longest_net [dict get $plan span]]
    }

    # stations and feedthroughs
    set regions {}
    foreach inst [lsort -unique $all_stations] {
      set where [region $inst]
      if {$where ni $regions} {
        lappend regions $where
      }
    }
    set regions [lmap where $region_order {expr {$where in $regions ? $where : [continue]}}]
    if {[llength $depths] > 1} {
      lappend problems "bits pass [join $depths " or "] stations"
    }
    set found_stations [lindex $depths end]
    if {$found_stations eq ""} {
      set found_stations 0
    }
    if {$found_stations != [dict get $plan stations]} {
      lappend problems "stations $found_stations, plan [dict get $plan stations]"
    }
    set area [planned_area [dict get $plan area] $strip]
    foreach where $regions {
      if {$where ne $area} {
        lappend problems "station in $where, plan $area"
      }
    }
    set station_text $found_stations
    if {$found_stations > 0} {
      set station_text "$found_stations in [join $regions ", "]"
    }
    if {$through != [dict get $plan feedthroughs]} {
      lappend problems "feedthroughs $through, plan [dict get $plan feedthroughs]"
    }

    if {[llength $problems]} {
      incr failures
    }
    puts [format "bus %-11s %s: %d pins, %s, %s over partitions, stations %s, repeaters %d (%d a bit), span %.1f um, feedthroughs %d: %s%s" \
      $bus $strip [llength $pins] [layer_text $used] [layer_text $over] $station_text [llength $all_repeaters] \
      $most_repeaters $longest $through [expr {[llength $problems] ? "FAIL" : "ok"}] [short $problems]]

    # each stage against the floors of the plan, in every run
    set stages [planned_stages $bus [dict get $entry direction] [dict get $plan stations]]
    if {[dict exists $figures $strip $bus]} {
      foreach stage [dict keys [dict get $figures $strip $bus]] {
        if {$stage ni $stages} {
          miss "stage $bus $strip $stage is in flat timing but not in the plan"
        }
      }
    }
    foreach stage $stages {
      set problems {}
      set worst {setup {} hold {}}
      foreach run $runs {
        if {![file isfile $::env(BUS_PLAN_REPORTS)/$run.rpt]} continue
        if {![dict exists $figures $strip $bus $stage $run]} {
          lappend problems "missing from $run.rpt"
          continue
        }
        foreach side {setup hold} value [dict get $figures $strip $bus $stage $run] {
          if {$value eq "none"} continue
          set known [dict get $worst $side]
          if {![llength $known] || $value < [lindex $known 0]} {
            dict set worst $side [list $value [string map {_ " "} $run]]
          }
        }
      }
      set texts {}
      foreach side {setup hold} {
        set floor [dict get $plan $side]
        set known [dict get $worst $side]
        if {[llength $known]} {
          lassign $known value run
          lappend texts [format "%s %.1f ps (%s)" $side $value $run]
          if {$floor eq "untimed"} {
            lappend problems "$side timed in $run, plan untimed"
          } elseif {$value <= $floor} {
            lappend problems [format "%s %.1f ps in %s, plan above %s ps" $side $value $run $floor]
          }
        } else {
          lappend texts "$side none"
          if {$floor ne "untimed"} {
            lappend problems "$side not timed in any run, plan above $floor ps"
          }
        }
      }
      if {[llength $problems]} {
        incr failures
      }
      puts [format "stage %-11s %s %-9s %s: %s%s" $bus $strip $stage [join $texts ", "] \
        [expr {[llength $problems] ? "FAIL" : "ok"}] [short $problems]]
    }
  }
}

if {$failures} {
  puts "bus plan: FAIL, $failures problems"
  exit 1
}
puts "bus plan: PASS"
