set root [file normalize [file dirname [info script]]/../..]

proc fail {reason} {
  puts "FAIL clock_slew: $reason"
  exit 1
}

# output of a timer command as a string
proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

# inputs
foreach name {FLOW_HOME CLOCK_SLEW_DB CLOCK_SLEW_SPEF CLOCK_SLEW_MODE CLOCK_SLEW_CORNER CLOCK_SLEW_LIMIT_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "input: $name is not set"
  }
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set mode $::env(CLOCK_SLEW_MODE)
set corner $::env(CLOCK_SLEW_CORNER)
set limit $::env(CLOCK_SLEW_LIMIT_PS)
if {$corner ni {SS TT FF}} {
  fail "input: corner $corner is none of SS, TT and FF"
}
if {![string is double -strict $limit] || $limit <= 0} {
  fail "input: limit $limit ps is not a slew"
}
if {[catch {read_db $::env(CLOCK_SLEW_DB)} message]} {
  fail "input: $::env(CLOCK_SLEW_DB) can't be read: $message"
}
set block [ord::get_db_block]
set level [$block getName]
set sdc $root/constraints/$level/$mode.sdc
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libraries {*}[glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
  }
}
if {[llength $libraries] != 15} {
  fail "input: [llength $libraries] of the 15 standard cell views found at $corner"
}
# the macros have only a typical view, read at every corner
switch $level {
  lde_strip {
    lappend libraries $platform_dir/lib/NLDM/fakeregfile_128x64.lib
  }
  clackamas_lde {
    lappend libraries $platform_dir/lib/NLDM/fakeram_256x64.lib
    if {![info exists ::env(STRIP_LIB_$corner)]} {
      fail "input: STRIP_LIB_$corner names no timing view of lde_strip"
    }
    lappend libraries $::env(STRIP_LIB_$corner)
  }
  default {
    fail "input: $level is neither lde_strip nor clackamas_lde"
  }
}
foreach path [concat $libraries [list $sdc $::env(CLOCK_SLEW_SPEF)]] {
  if {![file isfile $path]} {
    fail "input: missing $path"
  }
}

# one corner and one mode in the session
source $platform_dir/liberty_suppressions.tcl
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    fail "input: $library: $message"
  }
}
if {[catch {set spef_log [captured {read_spef $::env(CLOCK_SLEW_SPEF)}]} message]} {
  fail "input: $::env(CLOCK_SLEW_SPEF): $message"
}
if {[string trim $spef_log] ne ""} {
  fail "input: $::env(CLOCK_SLEW_SPEF): [lindex [split [string trim $spef_log] "\n"] 0]"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "input: $sdc: $message"
}
if {![llength [all_clocks]]} {
  fail "input: $sdc defines no clock"
}
set_propagated_clock [all_clocks]

# Clock network from each clock's source port: every pin on a clock net,
# through buffers, inverters and clock gates down to the registers, the
# macros and the partitions.
set ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend ports [get_full_name $source]
  }
}
set ports [lsort -unique $ports]
set nets {}
foreach port $ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "input: clock source $port is no connected port of $level"
  }
  lappend nets [$bterm getNet]
}
set pins {}
set drivers $ports
set visited {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $visited $net]} continue
  dict set visited $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getName]
      lappend pins [$iterm getName]
      continue
    }
    if {![$iterm isInputSignal]} continue
    lappend pins [$iterm getName]
    # the clock gate's enables are data, its clock passes on
    if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins [$output getName]
          lappend drivers [$output getName]
          lappend nets [$output getNet]
        }
      }
    }
  }
}
set pins [lsort -unique $pins]

# every register, clock gate and macro clock pin must be on the network
set reached {}
foreach pin $pins {
  dict set reached $pin 1
}
set clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set name [$mterm getName]
    if {[$mterm getSigType] eq "CLOCK" || ([$master isBlock] && [regexp {clk$} $name])
        || ([regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]] && $name eq "CLK")} {
      lappend clock_pins [$iterm getName]
    }
  }
}
set missed [lmap pin [lsort -unique $clock_pins] {expr {[dict exists $reached $pin] ? [continue] : $pin}}]
if {[llength $missed]} {
  fail "$level $mode $corner: [llength $missed] clock pins of registers, gates or macros are on no clock tree, first [lrange $missed 0 4]"
}

# every driver of the network extracted
set annotation [captured {report_parasitic_annotation -report_unannotated}]
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}
set bare [lmap pin [lsort -unique $drivers] {expr {[dict exists $unannotated $pin] ? $pin : [continue]}}]
if {[llength $bare]} {
  fail "$level $mode $corner: [llength $bare] clock drivers without parasitics, first [lrange $bare 0 4]"
}

# slews, the worst first
set slews {}
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "$level $mode $corner: clock pin $name is not in the timer's network"
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "$level $mode $corner: no slew at $name"
  }
  lappend slews [list $slew $name]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over [llength [lmap entry $slews {expr {[lindex $entry 0] > $limit ? 1 : [continue]}}]]
lassign [lindex $slews 0] worst worst_pin
puts [format "clock_slew %s %s %s: %d pins from %s, worst %.1f ps at %s, limit %g ps" $level $mode $corner \
  [llength $slews] [join $ports ", "] $worst $worst_pin $limit]
foreach entry [lrange $slews 0 9] {
  puts [format "  %6.1f ps  %s" {*}$entry]
}
if {$over} {
  fail [format "%s %s %s: %d of %d clock pins over %g ps, worst %.1f ps at %s" $level $mode $corner \
    $over [llength $slews] $limit $worst $worst_pin]
}
puts "PASS clock_slew: $level $mode $corner"
