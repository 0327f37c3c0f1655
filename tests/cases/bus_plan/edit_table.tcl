lassign $argv source target table bus column value

proc bus_key {name} {
  return [string map {" " _} [string tolower [string trim $name]]]
}

set file [open $source]
set lines [split [read $file] "\n"]
close $file

# the table of buses or the plan, by the second column of its header
set key [dict get {buses {partition ports} plan layers} $table]
set rule ""
set header ""
set rules 0
set edited 0
set output {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^=+( +=+)+\s*$} $line]} {
    if {[regexp "^bus +$key" [lindex $lines [expr {$index + 1}]]]} {
      set rule $line
      set header [lindex $lines [expr {$index + 1}]]
      set rules 0
    }
    if {$rule ne "" && [incr rules] > 3} {
      set rule ""
    }
  }
  if {$rule ne "" && !$edited && ![regexp {^=} $line] && $line ne $header && [string trim $line] ne ""} {
    set spans {}
    set start 0
    while {[regexp -start $start -indices {=+} $rule span]} {
      lappend spans $span
      set start [expr {[lindex $span 1] + 1}]
    }
    set cells {}
    set names {}
    foreach span $spans next [lrange $spans 1 end] {
      set last [expr {$next eq "" ? "end" : [lindex $next 0] - 1}]
      lappend cells [string range $line [lindex $span 0] $last]
      lappend names [string trim [string range $header [lindex $span 0] $last]]
    }
    if {[bus_key [lindex $cells 0]] eq $bus} {
      set edited 1
      if {$value eq "DELETE"} continue
      set position [lsearch -exact $names $column]
      if {$position < 0} {
        puts stderr "no column $column"
        exit 1
      }
      set width [string length [lindex $cells $position]]
      if {$position < [llength $cells] - 1 && [string length $value] >= $width} {
        puts stderr "'$value' is wider than the column $column"
        exit 1
      }
      lset cells $position [format "%-*s" $width $value]
      set line [string trimright [join $cells ""]]
    }
  }
  lappend output $line
}
if {!$edited} {
  puts stderr "no row for $bus in the $table table"
  exit 1
}
set file [open $target w]
puts -nonewline $file [join $output "\n"]
close $file
