set timing_corners {slow fast}
set clock_tree_built 1
source flow/open.tcl
source flow/settings/eco.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
lassign [split $signal_layers -] bottom_layer top_layer

# LATE ARRIVAL
# Rising-edge late arrival at a clock pin, in ns, as sign-off takes the skew.
proc late_arrival_at {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return $late
}

# The clk register clock pins, SRAMs left out, by the buffer that drives
# their net.
proc register_leaves {} {
  set leaves [dict create]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] eq $::sram_master} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    dict lappend leaves [get_full_name [get_property $driver instance]] $pin
  }
  return $leaves
}

# Late arrival of each pin of each leaf: the leaf, arrival and pin at each of
# the two ends of the spread. A tree with no arrival at all stops the stage.
proc spread_ends {leaves} {
  set first {"" 1e9 ""}
  set last {"" -1e9 ""}
  dict for {leaf pins} $leaves {
    foreach pin $pins {
      set at [late_arrival_at $pin clk slow]
      if {$at eq ""} continue
      if {$at < [lindex $first 1]} { set first [list $leaf $at $pin] }
      if {$at > [lindex $last 1]} { set last [list $leaf $at $pin] }
    }
  }
  if {[lindex $first 0] eq ""} {
    error "eco: no late clock arrival at any clk register"
  }
  return [list $first $last]
}

proc spread_of {ends} {
  expr {[lindex $ends 1 1] - [lindex $ends 0 1]}
}

proc leaf_slew {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]
}

# The buffers and clock gates from a clock pin up to the port, each as
# {cell master input output}.
proc clock_path {pin} {
  set path {}
  set net [get_nets -of_objects $pin]
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_property $driver instance]
    set ref [get_property $cell ref_name]
    if {[regexp {^sg13g2_buf} $ref]} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
    } elseif {[string match *gcp* $ref]} {
      set input [get_pins -of_objects $cell -filter "name == CLK"]
    } else {
      break
    }
    lappend path [list $cell $ref $input $driver]
    set net [get_nets -quiet -of_objects $input]
  }
  return $path
}

# CLOCK SKEW
# With eco_skew_limit set, the spread of the clk registers' late arrivals is
# narrowed from both ends, one step at each end a round:
# - on the latest register's path, the buffer with the largest delay under
#   its load that the earliest register's path does not share gets one size
#   larger, where a larger one exists;
# - the earliest register's path, where it passes a clock gate, gets one
#   buffer ahead of that gate's clock pin, as the tree stage delays early
#   gates; on a path without a gate its leaf buffer gets one size smaller,
#   unless that takes a pin of its leaf over eco_skew_slew.
# A round whose changes do not narrow the spread is undone, and the step
# ends there. Returns the number of changes kept.
proc repair_clock_skew {limit} {
  set leaves [register_leaves]
  set sizes $::eco_skew_buffers
  set changes 0
  set delayed [dict create]
  set ends [spread_ends $leaves]
  for {set round 0} {$round < $::eco_skew_rounds} {incr round} {
    lassign $ends first last
    lassign $first early_leaf early early_pin
    lassign $last late_leaf late late_pin
    puts [format "eco: skew round %d, late arrivals %.3f to %.3f ns, spread %.3f ns, from %s to %s" \
      $round $early $late [expr {$late - $early}] $early_leaf $late_leaf]
    if {$late - $early <= $limit} break
    set undo {}

    # Late end
    set early_cells [lmap stage [clock_path $early_pin] { get_full_name [lindex $stage 0] }]
    set slowest ""
    set slowest_delay -1
    foreach stage [clock_path $late_pin] {
      lassign $stage cell ref input output
      if {[get_full_name $cell] in $early_cells} continue
      set size [lsearch $sizes $ref]
      if {$size < 0 || $size == [llength $sizes] - 1} continue
      set delay [expr {[late_arrival_at $output clk slow] - [late_arrival_at $input clk slow]}]
      if {$delay > $slowest_delay} {
        set slowest $stage
        set slowest_delay $delay
      }
    }
    if {$slowest ne ""} {
      lassign $slowest cell ref
      set larger [lindex $sizes [expr {[lsearch $sizes $ref] + 1}]]
      replace_cell $cell $larger
      lappend undo [list resize $cell $ref]
      puts [format "eco: %s to %s, a buffer of %.3f ns on the path to the latest register" [get_full_name $cell] $larger $slowest_delay]
    }

    # Early end
    set gate ""
    foreach stage [clock_path $early_pin] {
      if {[string match *gcp* [lindex $stage 1]]} { set gate $stage; break }
    }
    if {$gate ne ""} {
      lassign $gate cell ref clock_pin
      set name [get_full_name $cell]
      set stage [expr {[dict exists $delayed $name] ? [dict get $delayed $name] : 0}]
      dict set delayed $name [expr {$stage + 1}]
      set base "[string map {. _ [ _ ] _} $name]_skew_$stage"
      set box [[sta::sta_to_db_inst $cell] getBBox]
      set buffer [insert_buffer -load_pins $clock_pin -buffer_cell $::eco_skew_delay_buffer -buffer_name $base -net_name $base \
        -location [list [microns [$box xMin]] [microns [$box yMin]]]]
      lappend undo [list buffer [get_full_name $buffer]]
      puts [format "eco: %s ahead of %s, whose earliest register is at %.3f ns" [get_full_name $buffer] $name $early]
    } else {
      set cell [get_cells $early_leaf]
      set master [get_property $cell ref_name]
      set size [lsearch $sizes $master]
      if {$size > 0} {
        set smaller [lindex $sizes [expr {$size - 1}]]
        replace_cell $cell $smaller
        set slew [leaf_slew [dict get $leaves $early_leaf]]
        if {$slew > $::eco_skew_slew} {
          replace_cell $cell $master
          puts [format "eco: %s kept as %s, %s gives %.3f ns of slew" $early_leaf $master $smaller $slew]
        } else {
          lappend undo [list resize $cell $master]
          puts [format "eco: %s to %s, earliest register at %.3f ns" $early_leaf $smaller $early]
        }
      }
    }
    if {![llength $undo]} break

    # A round that does not narrow the spread is taken back.
    set before [spread_of $ends]
    set ends [spread_ends $leaves]
    if {[spread_of $ends] >= $before} {
      foreach change [lreverse $undo] {
        if {[lindex $change 0] eq "resize"} {
          replace_cell [lindex $change 1] [lindex $change 2]
        } else {
          set buffer [get_cells -quiet [lindex $change 1]]
          if {[llength $buffer] == 1} { remove_buffers [get_full_name $buffer] }
        }
      }
      puts [format "eco: round %d undone, its spread %.3f ns against %.3f ns" $round [spread_of $ends] $before]
      set ends [spread_ends $leaves]
      break
    }
    incr changes [llength $undo]
  }
  set spread [spread_of $ends]
  puts [format "eco: skew spread %.3f ns against a limit of %.3f ns, %s" $spread $limit \
    [expr {$spread <= $limit ? "within it" : "above it"}]]
  return $changes
}

add_shift_mode
load_extraction $::env(FLOW_OUT)/before
widen_sram_hold $sram_hold_uncertainty
report_corners eco_before

# REPAIR ON EXTRACTED WIRES
# Only cells that the repair adds or resizes move; the rest are locked while
# the new ones are legalized, and the router reroutes the nets they touch.
set misses 0
foreach corner $timing_corners {
  if {[worst_slack -max -corner $corner] < $setup_margin || [worst_slack -min -corner $corner] < $hold_margin} {
    incr misses
  }
}
if {[shift_hold] < $hold_margin} { incr misses }
set far_pins [llength [far_clock_pins $clock_wire_slew]]
puts "eco: $far_pins clock pins whose leaf wire adds over $clock_wire_slew ns of slew"
if {$far_pins} { incr misses }
set skew_repair 0
if {$eco_skew_limit ne ""} {
  set skew_repair [expr {[spread_of [spread_ends [register_leaves]]] > $eco_skew_limit}]
}
if {$skew_repair} { incr misses }
if {$misses} {
  set block [ord::get_db_block]
  remove_fillers
  set masters {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  global_route -start_incremental
  puts "eco: [repair_clock_slew $clock_wire_slew $clock_slew_buffer] clock pins buffered for slew"
  if {$skew_repair} {
    puts "eco: [repair_clock_skew $eco_skew_limit] clock tree changes for skew"
  }
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  repair_shift_hold $hold_margin
  set standing {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend standing $inst
    }
  }
  detailed_placement -max_displacement $max_displacement
  foreach inst $standing {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(FLOW_OUT)/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -droute_end_iter $route_iterations -verbose 1
  if {[check_antennas] > 0} {
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $::env(FLOW_OUT)/route_drc.rpt -bottom_routing_layer $bottom_layer \
      -top_routing_layer $top_layer -droute_end_iter $route_iterations -verbose 1
  }
  filler_placement $fill_cells
  global_connect
}
puts "eco: $misses of the corners and the clock-pin slew missed their margins, or the skew is narrowed"
puts "eco: [check_antennas -report_file $::env(FLOW_OUT)/antennas.txt] antenna violations"

save_stage

# After the database is written, since extraction drops the router's patches.
if {$misses} {
  load_extraction $::env(FLOW_OUT)/after
  report_corners eco_after
}
