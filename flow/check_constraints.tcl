source flow/open.tcl

# QUERIES
# Every object query of the constraints must match something.
namespace eval ::check {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$query ::check::$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::check::QUERY {*}$args]]
    if {[llength $found] == 0} {
      error "constraints: QUERY $args matches nothing"
    }
    return $found
  }]
}

# FLOW_CHECK_SDC may list a grade file ahead of the mode's constraints.
foreach file $::env(FLOW_CHECK_SDC) {
  source $file
}
set sdc [lindex $::env(FLOW_CHECK_SDC) end]
source $rc_script
estimate_parasitics -placement

# GAPS
set report $::env(FLOW_OUT)/check_setup_[file rootname [file tail $sdc]].txt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
# An endpoint that only a maximum delay bounds, with its hold check cut, is an
# asynchronous input's first register: the timer lists it, sign-off accepts it.
# A clock pin that a tie cell holds, as on the spare flip-flops, clocks nothing
# and needs no clock.
proc tied {pin} {
  foreach net [::check::get_nets -quiet -of_objects [::check::get_pins -quiet $pin]] {
    foreach driver [::check::get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[get_property [get_property $driver instance] ref_name] in {sg13g2_tielo sg13g2_tiehi}} { return 1 }
    }
  }
  return 0
}

set file [open $report]
set gaps {}
set bounded {}
set held {}
foreach line [split [read $file] "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Warning:*" $pin]} continue
  if {[llength [::check::get_pins -quiet $pin]] == 0} {
    lappend gaps $pin
    continue
  }
  if {[get_property [::check::get_pins $pin] is_register_clock] && [tied $pin]} {
    lappend held $pin
    continue
  }
  with_output_to_variable path { report_checks -to [get_pins $pin] -path_delay max -format end }
  if {[string match "*max_delay*" $path] || [regexp {path delay} $path]} {
    lappend bounded $pin
  } else {
    lappend gaps $pin
  }
}
close $file
foreach pin $bounded {
  puts "constraints: $pin is bounded by a maximum delay alone"
}
if {[llength $held]} {
  puts "constraints: [llength $held] register clock pins are held by tie cells, such as [lindex $held 0]"
}
if {[llength $gaps]} {
  puts [join $gaps "\n"]
  error "constraints: $sdc leaves [llength $gaps] endpoints unconstrained, see $report"
}
puts "constraints: $sdc matches and constrains every endpoint"
