# deliberate test fault: hit_valid, a west pin, moves two tracks north in a copy of a DEF
# Usage: tclsh tests/cases/west_pin_moved.tcl IN.def OUT.def

lassign $argv source target
set in [open $source]
set out [open $target w]
set pin ""
set moved 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
    set pin $name
  }
  if {$pin eq "hit_valid" && !$moved && [regexp {^(\s*\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\).*)$} $line -> head x y tail]} {
    set line "$head$x [expr {$y + 840}]$tail"
    set moved 1
  }
  puts $out $line
}
close $in
close $out
if {!$moved} {
  puts stderr "west_pin_moved: no placed hit_valid pin in $source"
  exit 1
}
