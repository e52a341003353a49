set timing_corners {slow}
source flow/open.tcl
source flow/settings/cts.tcl
source flow/sram_clock_nets.tcl

set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
read_spef -corner slow [string map {CORNER slow} $::env(FLOW_SPEF)]

# TAPS
# The tree nets that the SRAM clock buffers hang from, with their macros.
set taps [dict create]
foreach sram [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  foreach net [lindex [sram_clock_nets $sram] 1] {
    dict lappend taps [get_full_name $net] [get_full_name $sram]
  }
}

# BRANCHES
# Each net's parent is the net at the clock input of its driver, through
# buffers, inverters and clock gates, up to the clock port.
set parents [dict create]
proc parent_net {net} {
  set name [get_full_name $net]
  if {![dict exists $::parents $name]} {
    set parent ""
    set driver [net_driver $net]
    if {$driver ne ""} {
      set cell [get_property $driver ref_name]
      if {[regexp {^sg13g2_(buf|inv)} $cell]} {
        set parent [get_nets -quiet -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
      } elseif {[string match *gcp* $cell]} {
        set parent [get_nets -quiet -of_objects [get_pins -of_objects $driver -filter "name == CLK"]]
      }
    }
    dict set ::parents $name $parent
  }
  dict get $::parents $name
}

# The first tap at or above a net, empty on a branch without one.
set tap_above [dict create]
proc tap_above {net} {
  set name [get_full_name $net]
  if {![dict exists $::tap_above $name]} {
    if {[dict exists $::taps $name]} {
      set tap $name
    } elseif {[set parent [parent_net $net]] ne ""} {
      set tap [tap_above $parent]
    } else {
      set tap ""
    }
    dict set ::tap_above $name $tap
  }
  dict get $::tap_above $name
}

proc tap_text {tap} {
  if {$tap eq ""} { return "on a branch without a tap" }
  return "below the tap $tap of [join [dict get $::taps $tap] {, }]"
}

# REGISTERS
# Every register clock pin of clk, without the SRAM pins, as sign-off's skew
# is taken.
set arrivals [dict create]
set pin_taps [dict create]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[get_property [get_property $pin instance] ref_name] eq $sram_master} continue
  set arrival [arrival_at $pin clk slow]
  if {$arrival eq ""} continue
  dict set arrivals [get_full_name $pin] $arrival
  dict set pin_taps [get_full_name $pin] [tap_above [get_nets -of_objects $pin]]
}
set order [lsort -real -stride 2 -index 1 [dict get $arrivals]]
lassign [lrange $order 0 1] earliest earliest_time
lassign [lrange $order end-1 end] latest latest_time

proc spread_line {names label} {
  set times [lmap name $names { dict get $::arrivals $name }]
  if {![llength $times]} { return [format "registers %5d  %s" 0 $label] }
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  format "registers %5d  earliest %.3f ns  latest %.3f ns  spread %.3f ns  %s" [llength $times] $least $most [expr {$most - $least}] $label
}

set report [open $::env(FLOW_REPORT) w]
puts $report "Clock skew of clk at slow: $::env(FLOW_IN), extracted wires, arrival midway between early and late"
puts $report [format "registers %d (SRAM clock pins left out), earliest %.3f ns, latest %.3f ns, spread %.3f ns" \
  [dict size $arrivals] $earliest_time $latest_time [expr {$latest_time - $earliest_time}]]

# CHAINS
# From the clock port down to the earliest and the latest pin, each net with
# its driver, the clock's arrival at that driver's output, its wire and fanout.
proc chain_lines {pin_name} {
  set pin [get_pins $pin_name]
  set nets {}
  for {set net [get_nets -of_objects $pin]} {$net ne ""} {set net [parent_net $net]} {
    set nets [linsert $nets 0 $net]
  }
  set lines {}
  foreach net $nets {
    set name [get_full_name $net]
    set driver [net_driver $net]
    set mark [expr {[dict exists $::taps $name] ? "  tap of [join [dict get $::taps $name] {, }]" : ""}]
    if {$driver eq ""} {
      lappend lines [format "    %-40s port" $name]
      continue
    }
    set output [get_pins -of_objects $driver -filter "direction == output"]
    set at [arrival_at [lindex $output 0] clk slow]
    set wire [routed_wire $net]
    lappend lines [format "    %-40s %s (%s)  at %s  wire %s  fanout %d%s" $name [get_full_name $driver] [get_property $driver ref_name] \
      [expr {$at eq "" ? "-" : [format "%.3f ns" $at]}] [expr {$wire eq "" ? "unrouted" : [format "%.0f um" $wire]}] \
      [llength [net_loads $net]] $mark]
  }
  return $lines
}

foreach {label name time} [list earliest $earliest $earliest_time latest $latest $latest_time] {
  puts $report ""
  puts $report [format "%-8s %s  %.3f ns, %s" $label $name $time [tap_text [dict get $pin_taps $name]]]
  foreach line [chain_lines $name] {
    puts $report $line
  }
}

# BRANCHES WITH AND WITHOUT TAPS
set free {}
set below [dict create]
dict for {name tap} $pin_taps {
  if {$tap eq ""} { lappend free $name } else { dict lappend below $tap $name }
}
puts $report ""
dict for {tap names} $below {
  puts $report [spread_line $names [tap_text $tap]]
}
puts $report [spread_line [concat {*}[dict values $below]] "below any tap"]
puts $report [spread_line $free "on branches without a tap"]
puts $report [spread_line [dict keys $arrivals] "all"]

# SIGN-OFF
# Sign-off's own earliest and latest sinks of clk at slow, where its report
# is at hand, placed on this tree.
set sinks [expr {[info exists ::env(FLOW_SIGNOFF_SINKS)] ? $::env(FLOW_SIGNOFF_SINKS) : ""}]
if {$sinks ne "" && [file readable $sinks]} {
  set file [open $sinks]
  set times {}
  while {[gets $file line] >= 0} {
    lassign [split $line \t] kind clock name time
    if {$kind eq "sink" && $clock eq "clk"} { lappend times $name $time }
  }
  close $file
  set order [lsort -real -stride 2 -index 1 $times]
  puts $report ""
  puts $report "sign-off: $sinks"
  foreach {label name time} [list earliest {*}[lrange $order 0 1] latest {*}[lrange $order end-1 end]] {
    set flow [expr {[dict exists $arrivals $name] ? [format "%.3f ns" [dict get $arrivals $name]] : "not a register here"}]
    set tap [expr {[dict exists $pin_taps $name] ? [tap_text [dict get $pin_taps $name]] : ""}]
    puts $report [format "sign-off %-8s %s  %.3f ns (flow %s), %s" $label $name $time $flow $tap]
  }
}

# LIMIT
# A level whose settings give clock_skew_limit is judged against it, and
# make clock-skew fails on the verdict; FLOW_CLOCK_SKEW_LIMIT replaces the
# limit for the check's fault run.
if {[info exists ::env(FLOW_CLOCK_SKEW_LIMIT)]} {
  set clock_skew_limit $::env(FLOW_CLOCK_SKEW_LIMIT)
}
set spread [expr {$latest_time - $earliest_time}]
puts $report ""
if {$clock_skew_limit eq ""} {
  puts $report [format "clock-skew: no limit, spread %.3f ns" $spread]
} else {
  puts $report [format "clock-skew: %s spread %.3f ns against a limit of %.3f ns, %s to %s" \
    [expr {$spread > $clock_skew_limit ? "FAIL" : "PASS"}] $spread $clock_skew_limit $earliest $latest]
}
close $report
