set timing_corners {slow}

# INPUTS
# A layout or a parasitics file that cannot be read fails the check, with the
# usual last line, so that a fault case cannot pass on a crash.
proc give_up {message} {
  puts "sram-clocks: FAIL $message"
  exit 1
}

if {[catch {source flow/open.tcl} message]} { give_up "cannot open $::env(FLOW_IN): $message" }
source flow/settings/cts.tcl
source flow/sram_clock_nets.tcl

# A fault case is run without constraints of its own, and the figures do not
# depend on the port budgets.
set ::clock_tree_built 1
foreach sdc [expr {$::env(FLOW_SDC) ne "" ? $::env(FLOW_SDC) : "constraints/func.sdc"}] { read_sdc $sdc }
set_propagated_clock [all_clocks]
set spef [string map {CORNER slow} [expr {[info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : ""}]]
if {![file readable $spef] || [catch {read_spef -corner slow $spef} message]} { give_up "cannot read the parasitics $spef" }

set srams [get_cells -quiet -hierarchical -filter "ref_name == $sram_master"]
if {![llength $srams]} { give_up "no $sram_master in $::env(FLOW_IN)" }

# PINS AND SPREAD
set faults 0
set pins 0
set nets 0
foreach sram $srams {
  set arrivals {}
  foreach port {A_CLK B_CLK} {
    set pin [get_pins -of_objects $sram -filter "name == $port"]
    set slew [slew_at $pin slow]
    set arrival [arrival_at $pin clk slow]
    if {$slew eq "" || $arrival eq ""} {
      puts "sram-clocks: UNTIMED [get_full_name $pin] has no clk arrival at slow"
      incr faults
      continue
    }
    if {$slew > $sram_clock_slew_limit} {
      puts [format "sram-clocks: SLEW %s %.3f ns at slow, limit %.3f ns" [get_full_name $pin] $slew $sram_clock_slew_limit]
      incr faults
    }
    lappend arrivals $arrival
    incr pins
  }
  if {[llength $arrivals] == 2} {
    lassign $arrivals a b
    if {abs($a - $b) > $sram_clock_spread_limit} {
      puts [format "sram-clocks: SPREAD %s A_CLK %.3f ns, B_CLK %.3f ns, %.3f ns apart at slow, limit %.3f ns" \
        [get_full_name $sram] $a $b [expr {abs($a - $b)}] $sram_clock_spread_limit]
      incr faults
    }
  }

  # WIRE
  # Only the macro's own buffers count; the tree net that they tap belongs
  # to the tree and is left to its limits.
  foreach net [lindex [sram_clock_nets $sram] 0] {
    set wire [routed_wire $net]
    set driver [get_full_name [net_driver $net]]
    if {$wire eq ""} {
      puts "sram-clocks: UNROUTED [get_full_name $net] from $driver"
      incr faults
    } elseif {$wire > $sram_clock_wire_limit} {
      puts [format "sram-clocks: WIRE %s %.0f um from %s, limit %d um" [get_full_name $net] $wire $driver $sram_clock_wire_limit]
      incr faults
    }
    incr nets
  }
}

set limits [format "%.3f ns of slew at %d pins, %d um on %d nets, %.3f ns of spread at %d macros" \
  $sram_clock_slew_limit $pins $sram_clock_wire_limit $nets $sram_clock_spread_limit [llength $srams]]
if {$faults} {
  puts "sram-clocks: FAIL $faults [expr {$faults == 1 ? "fault" : "faults"}] against $limits"
  exit 1
}
puts "sram-clocks: PASS within $limits"
