set timing_corners {slow fast}
source flow/open.tcl
source flow/sram_clock_nets.tcl

set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  foreach corner $timing_corners {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(FLOW_SPEF)]
  }
} else {
  estimate_parasitics -placement
}

# ARRIVALS
# Every register of each clock counts, not only those on port paths; SRAM
# clock pins are listed against the mean of the registers.
set report [open $::env(FLOW_OUT)/clocks.txt w]
foreach clock {clk aclk} {
  set registers [all_registers -clock $clock -edge_triggered -clock_pins]
  set srams {}
  foreach sram [get_cells -hierarchical -filter "ref_name == $sram_master"] {
    foreach port {A_CLK B_CLK} {
      set pin [get_pins -of_objects $sram -filter "name == $port"]
      if {$clock in [lmap found [get_property $pin clocks] { get_name $found }]} { lappend srams $pin }
    }
  }
  foreach corner $timing_corners {
    set times {}
    foreach pin $registers {
      set time [arrival_at $pin $clock $corner]
      if {$time ne ""} { lappend times $time }
    }
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%-5s %-5s registers %5d  insertion min %.3f mean %.3f max %.3f ns  skew %.3f ns" \
      $clock $corner [llength $times] $least $mean $most [expr {$most - $least}]]
    puts "clocks: $line"
    puts $report $line
    foreach pin $srams {
      set time [arrival_at $pin $clock $corner]
      set line [format "%-5s %-5s   %-50s %.3f ns, %+.3f from the mean" $clock $corner [get_full_name $pin] $time [expr {$time - $mean}]]
      puts $report $line
    }
  }
}
# SRAM SCHEDULE
# Each SRAM's clock pins against the mean of its read-word registers, the
# registers that its B_DOUT pins reach, and that group against the clock's mean.
foreach corner $timing_corners {
  set times [lmap pin [all_registers -clock clk -edge_triggered -clock_pins] { arrival_at $pin clk $corner }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  foreach sram [get_cells -hierarchical -filter "ref_name == $sram_master"] {
    set group [lmap pin [read_word_registers $sram] { arrival_at $pin clk $corner }]
    set group_mean [expr {[tcl::mathop::+ {*}$group] / [llength $group]}]
    set a [arrival_at [get_pins -of_objects $sram -filter "name == A_CLK"] clk $corner]
    set b [arrival_at [get_pins -of_objects $sram -filter "name == B_CLK"] clk $corner]
    set line [format "clk   %-5s schedule %-36s read-word registers %3d at %.3f ns (%+.3f from the mean), A_CLK %+.3f, B_CLK %+.3f from them" \
      $corner [get_full_name $sram] [llength $group] $group_mean [expr {$group_mean - $mean}] [expr {$a - $group_mean}] [expr {$b - $group_mean}]]
    puts "clocks: $line"
    puts $report $line
  }
}

# SRAM CLOCK DISTRIBUTION
# At slow: each SRAM clock pin with its lead on the read-word registers and
# the net that reaches it, each macro's A/B spread, and every net of its
# distribution up to the tree net that it taps.
proc driver_text {net} {
  set driver [net_driver $net]
  if {$driver eq ""} { return "[get_full_name $net] (port)" }
  format "%s (%s)" [get_full_name $driver] [get_property $driver ref_name]
}

proc wire_text {net} {
  set wire [routed_wire $net]
  expr {$wire eq "" ? "unrouted" : [format "%.0f um" $wire]}
}

proc net_line {kind sram net} {
  set loads [net_loads $net]
  set slews [lmap pin $loads { slew_at $pin slow }]
  format "sram  slow  %-5s %-36s %s  driver %s  wire %s  fanout %d  slew %.3f ns" $kind [get_full_name $sram] \
    [get_full_name $net] [driver_text $net] [wire_text $net] [llength $loads] [tcl::mathfunc::max {*}$slews]
}

foreach sram [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  set group [lmap pin [read_word_registers $sram] { arrival_at $pin clk slow }]
  set group_mean [expr {[tcl::mathop::+ {*}$group] / [llength $group]}]
  set arrivals {}
  foreach port {A_CLK B_CLK} {
    set pin [get_pins -of_objects $sram -filter "name == $port"]
    set net [get_nets -of_objects $pin]
    set arrival [arrival_at $pin clk slow]
    lappend arrivals $arrival
    set line [format "sram  slow  pin   %-50s slew %.3f ns  arrival %.3f ns  lead %.3f ns  driver %s  wire %s" \
      [get_full_name $pin] [slew_at $pin slow] $arrival [expr {$group_mean - $arrival}] [driver_text $net] [wire_text $net]]
    puts "clocks: $line"
    puts $report $line
  }
  lassign $arrivals a b
  set line [format "sram  slow  macro %-36s A_CLK %.3f ns  B_CLK %.3f ns  spread %.3f ns" [get_full_name $sram] $a $b [expr {abs($a - $b)}]]
  puts "clocks: $line"
  puts $report $line
  lassign [sram_clock_nets $sram] nets taps
  foreach net $nets {
    puts $report [net_line net $sram $net]
  }
  foreach net $taps {
    puts $report [net_line tap $sram $net]
  }
}

# CLOCK PIN SLEW
# The worst slew at a register's clock pin over the loaded corners, the figure
# that sign-off limits at typical.
set worst 0.0
set at ""
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set at [get_full_name $pin]
  }
}
set line [format "slew  worst clock-pin slew %.1f ps at %s" [expr {$worst * 1000.0}] $at]
puts "clocks: $line"
puts $report $line

# TREE
# From each clock port through every buffer, inverter and clock gate to the
# sinks: the buffers by master, the gates, the most buffers and gates on one
# path, and the routed wire of the tree's nets (zero before routing).
set block [ord::get_db_block]
foreach clock {clk aclk} {
  set masters [dict create]
  set gates 0
  set levels 0
  set wire 0
  set sinks 0
  set seen [dict create]
  set front [list [list [[$block findBTerm $clock] getNet] 0]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net depth
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set wire_object [$net getWire]
      if {$wire_object ne "NULL"} { set wire [expr {$wire + [$wire_object getLength]}] }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match spare_* [$inst getName]]} continue
        if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)} $master]} {
          if {[string match *gcp* $master]} { incr gates } else { dict incr masters $master }
          set levels [expr {max($levels, $depth + 1)}]
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [list [$out getNet] [expr {$depth + 1}]] }
          }
        } else {
          incr sinks
        }
      }
    }
    set front $next
  }
  set count [tcl::mathop::+ 0 {*}[dict values $masters]]
  set by [join [lmap {master number} [dict get $masters] { format "%s %d" [string map {sg13g2_ {}} $master] $number }] ", "]
  set line [format "%-5s tree  buffers %4d (%s)  gates %3d  levels %2d  sinks %5d  wire %.0f um" \
    $clock $count $by $gates $levels $sinks [expr {$wire / double([$block getDbUnitsPerMicron])}]]
  puts "clocks: $line"
  puts $report $line
}
# GATES
# Where the sinks behind each clock gate lie, through its subtree.
foreach inst [$block getInsts] {
  if {![string match *gcp* [[$inst getMaster] getName]]} continue
  set front {}
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend front [$out getNet] }
  }
  set boxes {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)} [[$sink getMaster] getName]]} {
          foreach out [$sink getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        } else {
          lappend boxes [[$sink getBBox] xMin] [[$sink getBBox] yMin]
        }
      }
    }
    set front $next
  }
  if {![llength $boxes]} {
    set line [format "gate  %-60s sinks     0" [string map {\\ {}} [$inst getName]]]
  } else {
    set xs {}
    set ys {}
    foreach {x y} $boxes { lappend xs $x; lappend ys $y }
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set line [format "gate  %-60s sinks %5d  box %.0f %.0f %.0f %.0f um" [string map {\\ {}} [$inst getName]] [llength $xs] \
      [expr {[tcl::mathfunc::min {*}$xs] / $unit}] [expr {[tcl::mathfunc::min {*}$ys] / $unit}] \
      [expr {[tcl::mathfunc::max {*}$xs] / $unit}] [expr {[tcl::mathfunc::max {*}$ys] / $unit}]]
  }
  puts $report $line
}
close $report

# TIMER VIEW
foreach corner $timing_corners {
  report_clock_skew -scenes $corner -digits 3
  report_clock_latency -scenes $corner -digits 3
}
