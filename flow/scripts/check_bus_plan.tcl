set failures 0
set strips {u_strip0 u_strip1 u_strip2 u_strip3}
set unrouted_allowed [expr {[info exists ::env(BUS_PLAN_UNROUTED)] && $::env(BUS_PLAN_UNROUTED) eq "1"}]

proc stop {reason} {
  puts "bus plan: $reason"
  puts "bus plan: FAIL"
  exit 1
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

set bus_table {}
set plan_table {}
foreach table [read_tables $::env(BUS_PLAN_DOC)] {
  set header [lindex $table 0]
  if {[lrange $header 0 1] eq {bus {partition ports}}} {
    set bus_table $table
  } elseif {[lrange $header 0 1] eq {bus strip}} {
    set plan_table $table
  }
}
if {![llength $bus_table] || ![llength $plan_table]} {
  stop "no table of buses or no table by strip in $::env(BUS_PLAN_DOC)"
}
if {[lindex $bus_table 0] ne {bus {partition ports} direction width {top end}}} {
  stop "unexpected columns [lindex $bus_table 0] in the table of buses"
}
if {[lindex $plan_table 0] ne {bus strip layers stations repeaters {per bit} feedthroughs setup hold}} {
  stop "unexpected columns [lindex $plan_table 0] in the table by strip"
}

set buses {}
foreach row [lrange $bus_table 1 end] {
  lassign $row name ports direction width end
  set ports [split [string map {" " ""} $ports] ","]
  if {$direction ni {in out both} || ![string is integer -strict $width] || $end eq ""} {
    stop "unparsed row of the table of buses: $row"
  }
  dict set buses [bus_key $name] [dict create ports $ports direction $direction width $width end $end]
}

# flat timing figures: setup from the slow runs, hold from the fast ones
set figures {}
foreach run {func_SS shift_SS func_FF shift_FF} {
  set path $::env(BUS_PLAN_REPORTS)/$run.rpt
  if {![file isfile $path]} {
    stop "missing flat timing report $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^flat_timing \S+ \S+: (PASS|FAIL)} $text]} {
    stop "flat timing report $path has no verdict"
  }
  lassign [split $run _] mode corner
  set side [expr {$corner eq "SS" ? "setup" : "hold"}]
  foreach line [split $text "\n"] {
    if {![regexp {^bus (u_strip\d) (\S+) +pins +\d+ stations +\d+ setup (\S+) hold (\S+)$} $line -> strip bus setup hold]} continue
    dict set figures $strip $bus seen 1
    set value [set $side]
    if {$value eq "none"} continue
    if {![dict exists $figures $strip $bus $side] || $value < [lindex [dict get $figures $strip $bus $side] 0]} {
      dict set figures $strip $bus $side [list $value "$mode $corner"]
    }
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

# routing layers with a wire segment on them
set decoder [odb::dbWireDecoder]
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set layers {}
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
      set layer [[$decoder getLayer] getName]
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $point ne $last} {
        lappend layers $layer
      }
      set last $point
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lappend layers $layer
    }
  }
  return [lsort -unique $layers]
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return ""
  }
  return $number
}

# every signal pin of the partition belongs to one bus
set master [[$block findInst u_strip0] getMaster]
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
    puts "bus plan: partition port [$mterm getName] is in no bus of the table"
    incr failures
  }
}

# one line a row of the table by strip
set checked {}
foreach row [lrange $plan_table 1 end] {
  if {[llength $row] != 9} {
    puts "bus plan: unparsed row $row"
    incr failures
    continue
  }
  lassign $row name strip_index layers stations repeaters per_bit feedthroughs setup hold
  set bus [bus_key $name]
  set strip u_strip$strip_index
  set problems {}
  set notes {}
  if {![dict exists $buses $bus] || $strip ni $strips} {
    puts "bus plan: row '$name' strip '$strip_index' matches no bus and strip"
    incr failures
    continue
  }
  if {[dict exists $checked $bus $strip]} {
    puts "bus plan: $name strip $strip_index is listed twice"
    incr failures
    continue
  }
  dict set checked $bus $strip 1
  set entry [dict get $buses $bus]
  set end [dict get $entry end]

  # the pins of the bus on this copy, each walked
  set pins {}
  foreach iterm [[$block findInst $strip] getITerms] {
    set port [regsub {\[.*} [[$iterm getMTerm] getName] ""]
    if {$port in [dict get $entry ports] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != [dict get $entry width]} {
    lappend problems "width [llength $pins], table [dict get $entry width]"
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

  # layers
  set used {}
  set unrouted 0
  foreach net [lsort -unique $nets] {
    set found [wire_layers $net]
    if {$found eq ""} {
      incr unrouted
    }
    lappend used {*}$found
  }
  set numbers [lsort -integer -unique [lmap layer $used {layer_number $layer}]]
  set span [expr {[llength $numbers] ? "M[lindex $numbers 0]-M[lindex $numbers end]" : "none"}]
  if {[llength $numbers] == 1} {
    set span "M[lindex $numbers 0]"
  }
  if {$unrouted} {
    if {$unrouted_allowed} {
      lappend notes "layers unchecked, $unrouted nets unrouted"
    } else {
      lappend problems "$unrouted nets have no wires"
    }
  } elseif {$span ne $layers} {
    lappend problems "layers $span, table $layers"
  }

  # stations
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
  if {$found_stations ne "" && $found_stations > 0} {
    set found_stations "$found_stations in [join $regions ", "]"
  }
  if {$found_stations ne $stations} {
    lappend problems "stations $found_stations, table $stations"
  }

  # repeaters and feedthroughs
  if {![string is integer -strict $repeaters] || [llength $all_repeaters] != $repeaters} {
    lappend problems "repeaters [llength $all_repeaters], table $repeaters"
  }
  if {![string is integer -strict $per_bit] || $most_repeaters != $per_bit} {
    lappend problems "repeaters per bit $most_repeaters, table $per_bit"
  }
  if {![string is integer -strict $feedthroughs] || $through != $feedthroughs} {
    lappend problems "feedthroughs $through, table $feedthroughs"
  }

  # stage slack against flat timing
  set found_slack {}
  foreach side {setup hold} {
    set stated [set $side]
    if {[dict exists $figures $strip $bus $side]} {
      lassign [dict get $figures $strip $bus $side] value run
      set expected [format "%d (%s)" [expr {round($value)}] $run]
    } elseif {[dict exists $figures $strip $bus seen]} {
      set expected none
    } else {
      set expected "missing from the reports"
    }
    dict set found_slack $side $expected
    if {$stated ne $expected} {
      lappend problems "$side '$stated', flat timing '$expected'"
    } elseif {$stated ne "none" && [lindex $stated 0] < 0} {
      lappend problems "$side slack $stated is negative"
    }
  }

  if {[llength $problems] > 4} {
    set problems [concat [lrange $problems 0 3] [list "[expr {[llength $problems] - 4}] more"]]
  }
  set verdict [expr {[llength $problems] ? "FAIL" : "ok"}]
  if {[llength $problems]} {
    incr failures
  }
  puts [format "bus %-11s %s: %d pins, %s, stations %s, repeaters %d (%d a bit), feedthroughs %d, setup %s, hold %s: %s%s" \
    $bus $strip [llength $pins] $span $found_stations [llength $all_repeaters] $most_repeaters $through \
    [dict get $found_slack setup] [dict get $found_slack hold] \
    $verdict [expr {[llength [concat $problems $notes]] ? " ([join [concat $problems $notes] "; "])" : ""}]]
}

# every bus on every copy has its row
dict for {bus entry} $buses {
  foreach strip $strips {
    if {![dict exists $checked $bus $strip]} {
      puts "bus plan: no row for $bus on $strip"
      incr failures
    }
  }
}

if {$failures} {
  puts "bus plan: FAIL, $failures problems"
  exit 1
}
puts "bus plan: PASS"
