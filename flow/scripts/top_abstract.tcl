source [file dirname [info script]]/top_setup.tcl

# Every layer that the top uses is blocked over the whole block: M1 to M7
# carry its wiring, M8 and M9 its grid, whose M9 straps are the supply pins
read_db $top_build/6_final.odb
set lef $top_build/clackamas_lde.lef
write_abstract_lef -bloat_occupied_layers $lef

# pll keep-out and its halo, as the floorplan cut them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [setting TOP_PLL_SIZE] pll_width pll_height
set halo [setting TOP_PLL_HALO]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set centre [expr {$width / 2.0}]
set x1 [expr {$centre - $pll_width / 2.0 - $halo}]
set x2 [expr {$centre + $pll_width / 2.0 + $halo}]
set y2 [expr {$pll_height + $halo}]

# The SoC places the display PLL in the keep-out, so below M8 the
# obstructions leave the keep-out and its halo open. The block has no cell
# and no wire there (floorplan rules on the routed top).
set open_layers {}
foreach name [setting TOP_PLL_BLOCKED_LAYERS] {
  lappend open_layers $name
}
set file [open $lef]
set lines [split [read $file] "\n"]
close $file
set out {}
set in_obs 0
set layer ""
set opened 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent left bottom right top]} {
    set whole [expr {$left == 0 && $bottom == 0 && abs($right - $width) < 1e-3 && abs($top - $height) < 1e-3}]
    set wired [expr {[lsearch -exact $open_layers $layer] >= 0}]
    set device [expr {[[ord::get_db_tech] findLayer $layer] ne "NULL"
      && [[[ord::get_db_tech] findLayer $layer] getType] ne "ROUTING"
      && [[[ord::get_db_tech] findLayer $layer] getType] ne "CUT"}]
    if {$wired || $device} {
      if {!$whole} {
        error "abstract: $layer obstruction $left $bottom $right $top is not the whole block"
      }
      lappend out "${indent}RECT  0 0 $x1 $height ;"
      lappend out "${indent}RECT  $x2 0 $width $height ;"
      lappend out "${indent}RECT  $x1 $y2 $x2 $height ;"
      incr opened
      continue
    }
  }
  lappend out $line
}
if {$opened < [llength $open_layers]} {
  error "abstract: the keep-out was opened on $opened layers, expected at least [llength $open_layers]"
}
set file [open $lef w]
puts -nonewline $file [join $out "\n"]
close $file
puts [format "abstract: keep-out %.3f %.3f %.3f %.3f um open on %d layers" $x1 0 $x2 $y2 $opened]

# no pin of the block may lie in the opened area
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[lsearch -exact $open_layers $layer] < 0} continue
      if {[$box xMax] / double($dbu) > $x1 && [$box xMin] / double($dbu) < $x2
          && [$box yMin] / double($dbu) < $y2} {
        error "abstract: pin [$bterm getName] on $layer lies in the keep-out"
      }
    }
  }
}
puts "wrote $lef"
