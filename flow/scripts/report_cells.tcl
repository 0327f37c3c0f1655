# placed instances of one routed database by kind, for the size figures
if {![info exists ::env(CELLS_DB)] || ![file isfile $::env(CELLS_DB)]} {
  puts "cells: no database given in CELLS_DB"
  exit 1
}
read_db $::env(CELLS_DB)
set block [ord::get_db_block]

proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  set inst_name [$inst getName]
  if {[$master isBlock]} {
    return macro
  }
  # spare clusters, tie cells included
  if {[string match spare_* $inst_name]} {
    return spare
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    return fill
  }
  if {[string match TAPCELL* $name] || [string match PHY_EDGE* $inst_name]} {
    return tap
  }
  if {[string match TIE* $name]} {
    return tie
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
    if {[string match hold* $inst_name]} {
      return "hold buffer"
    }
    # Synthesis names its cells _N_. Its inverters mostly follow the scan
    # flip-flops, whose only output is QN.
    if {[string match INV* $name] && [regexp {^_[0-9]+_$} $inst_name]} {
      return "netlist inverter"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        return "clock buffer"
      }
    }
    return "other buffer"
  }
  if {[string match ICG* $name]} {
    return "clock gate"
  }
  if {[string match SDF* $name] || [string match DFF* $name] || [string match DHL* $name]} {
    return register
  }
  return logic
}

set counts {}
foreach inst [$block getInsts] {
  dict incr counts [cell_kind $inst]
}
set total 0
set without 0
foreach kind {register "clock gate" logic "netlist inverter" tie "other buffer" "clock buffer" "hold buffer" spare tap fill macro} {
  set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  puts [format "cells %-16s %7d" $kind $count]
  incr total $count
  if {$kind ni {fill tap macro}} {
    incr without $count
  }
}
if {$total != [llength [$block getInsts]]} {
  puts "cells: counted $total of [llength [$block getInsts]] instances"
  exit 1
}
puts [format "cells %-16s %7d" "placed cells" $without]
puts [format "cells %-16s %7d" "all instances" $total]
