source [file dirname [info script]]/hold_classes.tcl

# clock region of every instance behind a trunk tap, from the tap nets
# that build_clock_trunk names clkbuf_region_N_net
proc clock_regions {} {
  set block [ord::get_db_block]
  set regions {}
  foreach net [$block getNets] {
    if {![regexp {^clkbuf_region_([a-z0-9]+)_net$} [$net getName] -> region]} continue
    set pending [list $net]
    while {[llength $pending]} {
      set current [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $regions $name]} continue
        dict set regions $name $region
        set master [[$inst getMaster] getName]
        set output ""
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          set output [$inst findITerm Y]
        } elseif {[string match ICG* $master]} {
          set output [$inst findITerm GCLK]
        }
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $regions
}

# Worst slew at SS on the wires over each partition, by bus: nets with pins
# on both sides of a partition and within its height, named after the
# register or partition pin that they lead to through buffers
proc report_crossing_slew {} {
  set block [ord::get_db_block]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lde_strip"} {
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set worst {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] < 2} continue
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set crossed 0
    foreach span $spans {
      lassign $span x1 x2 y1 y2
      if {$left <= $x1 && $right >= $x2 && [tcl::mathfunc::max {*}$ys] >= $y1} {
        incr crossed
      }
    }
    if {!$crossed} continue
    set bus [crossing_bus $net]
    set slew 0.0
    set at ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins [$iterm getName]]
      set value [get_property $pin slew_max]
      if {$value > $slew} {
        set slew $value
        set at [$iterm getName]
      }
    }
    if {![dict exists $worst $bus] || [lindex [dict get $worst $bus] 0] < $slew} {
      dict set worst $bus [list $slew $at [$net getName] $crossed]
    }
  }
  foreach bus [lsort [dict keys $worst]] {
    lassign [dict get $worst $bus] slew at name crossed
    puts [format "crossing slew %-16s %6.1f ps at %s, net %s over %d partition(s)" $bus $slew $at $name $crossed]
  }
}

# the bus of a net: the module of the first register or partition that it
# reaches through logic
proc crossing_bus {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq "lde_strip"} {
        return "[$inst getName] pins"
      } elseif {[regexp {^(SDF|DFF|ICG|fakeram)} $master]} {
        return [lindex [split [$inst getName] .] 0]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return other
}
