set timing_corners {slow fast}
source flow/open.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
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
close $report

# TIMER VIEW
foreach corner $timing_corners {
  report_clock_skew -scenes $corner -digits 3
  report_clock_latency -scenes $corner -digits 3
}
