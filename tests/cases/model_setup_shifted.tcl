# deliberate test fault: the setup arc of hit_valid is 0.1 ns longer in a copy of the slow model
# view: angle_engine_slow.lib
# expect: ^model: FAIL slow func hit_valid setup against clk, [a-z]*: slack [-+0-9.]* ns from the model, [-+0-9.]* ns flat, [0-9.]* ps apart$
# Usage: tclsh tests/cases/model_setup_shifted.tcl IN.lib OUT.lib

lassign $argv source target
set in [open $source]
set out [open $target w]
set pin ""
set arc ""
set shifted 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
    set arc ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    set arc $type
  } elseif {$pin eq "hit_valid" && $arc eq "setup_rising" && [regexp {^(\s*(?:values\()?")([-0-9.,]+)(".*)$} $line -> head numbers tail]} {
    set numbers [lmap value [split $numbers ,] { format %.5f [expr {$value + 0.1}] }]
    set line $head[join $numbers ,]$tail
    incr shifted
  }
  puts $out $line
}
close $in
close $out
if {!$shifted} {
  puts stderr "model_setup_shifted: no setup arc of hit_valid in $source"
  exit 1
}
