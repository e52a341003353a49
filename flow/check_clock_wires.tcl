set timing_corners {slow fast}
source flow/open.tcl
source flow/settings/eco.tcl

# A fault case is run without constraints of its own, and slews do not
# depend on them.
set ::clock_tree_built 1
foreach sdc [expr {$::env(FLOW_SDC) ne "" ? $::env(FLOW_SDC) : "constraints/func.sdc"}] { read_sdc $sdc }
set_propagated_clock [all_clocks]
foreach corner $timing_corners {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(FLOW_SPEF)]
}

# FAR REGISTERS
# The ECO stage's criterion on a final layout: no register clock pin whose
# leaf wire adds more than clock_wire_slew to its buffer's slew.
set far [far_clock_pins $clock_wire_slew]
foreach pin $far {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  puts [format "clock-wires: FAR %s %.1f ps at the pin, %.1f ps at %s" [get_full_name $pin] \
    [expr {[get_property $pin slew_max] * 1000}] [expr {[get_property $driver slew_max] * 1000}] [get_full_name $driver]]
}
if {[llength $far]} {
  puts "clock-wires: FAIL [llength $far] register clock pins more than $clock_wire_slew ns of slew behind their leaf"
  exit 1
}
puts "clock-wires: PASS no register clock pin more than $clock_wire_slew ns of slew behind its leaf"
