set timing_corners {slow fast}
source flow/open.tcl
source flow/settings/cts.tcl

# A fault case named in FLOW_FAULT_CASE changes settings for one run outside
# the layout; no stage target sets it.
if {[info exists ::env(FLOW_FAULT_CASE)] && $::env(FLOW_FAULT_CASE) ne ""} {
  source $::env(FLOW_FAULT_CASE)
  puts "cts: settings changed by the fault case $::env(FLOW_FAULT_CASE)"
}

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# PORT BUFFERS
# buffer_ports leaves out outputs that a mode holds constant, such as the
# scan outputs that scan_en gates in func, so those get theirs one by one.
buffer_ports -buffer_cell $port_buffer
foreach port [get_ports -filter "direction == output"] {
  set net [get_nets -of_objects $port]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1 && ![string match "sg13g2_buf_*" [get_property [get_property $drivers instance] ref_name]]} {
    set name "[string map {[ _ ] _} [get_name $port]]_buffer"
    insert_buffer -net $net -buffer_cell $port_buffer -buffer_name $name -net_name $name
  }
}

# TEST CONTROL TREES
# Both modes hold scan_en and test_mode constant, and the repair leaves the
# nets of constant ports whole. The case analysis is lifted while they are
# buffered, so that each gets its own tree within the fanout limit. The
# sign-off timer carries the slew of a held input into a gate's output, and
# scan_en meets the SRAM enables in such gates, so the trees get a tighter
# slew limit than the library's.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set_max_transition $test_tree_slew [current_design]
repair_design
puts "cts: scan_en drives [llength [get_pins -of_objects [get_nets scan_en] -filter {direction == input}]] pins after buffering"
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }

# CLOCK GATES BESIDE THEIR SINKS
# The placer leaves a clock gate by its enable logic, and the gate then drives
# the root of its subtree over a long wire, which every register behind it
# adds to the skew. With gate_placement at sinks, each gate moves to the mean
# of the clock pins that it drives before the trees are built.
if {$gate_placement eq "sinks"} {
  set moved 0
  foreach gate [get_cells -hierarchical -filter "ref_name == $clock_gate_cell"] {
    set inst [sta::sta_to_db_inst $gate]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set box [[$load getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    if {$count == 0} continue
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  detailed_placement
  puts "cts: $moved clock gates moved beside their sinks"
}

# CLOCK TREES
build_clock_trees $cluster_size $max_skew $tree_inverters
report_cts

# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

# TREE BALANCE
# clk and aclk leave one source outside with aligned edges, and their registers
# exchange data as single-cycle paths, so the small aclk tree is delayed at its
# root until its registers' mean arrival meets that of clk. A buffer goes in
# only while the gap is over half of what the last one added.
estimate_parasitics -placement
set root [get_nets aclk]
set stage 0
set step $balance_step
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
while {$stage < $balance_most && $gap > max($balance_tolerance, $step / 2)} {
  insert_buffer -net $root -buffer_cell $balance_buffer -buffer_name aclk_balance_$stage -net_name aclk_balance_$stage
  incr stage
  estimate_parasitics -placement
  set next [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
  set step [expr {$gap - $next}]
  set gap $next
}
puts [format "cts: %d buffers ahead of the aclk tree, mean arrival clk %.3f aclk %.3f ns" $stage \
  [mean_clock_arrival clk slow] [mean_clock_arrival aclk slow]]

# SRAM CLOCK SCHEDULE
# The read from B_CLK to the read-word register takes all but 0.25 ns of the
# period, so both clock pins of each SRAM are scheduled sram_clock_lead ahead
# of the mean arrival of the registers that its B_DOUT pins reach. The read
# request and the write side give that time back. Both pins move together, so
# a write and a read of the next edge stay a full period apart.
proc read_registers {sram} {
  set registers {}
  set outputs [get_pins -of_objects $sram -filter "direction == output && name =~ B_DOUT*"]
  foreach pin [get_fanout -from $outputs -endpoints_only] {
    if {[get_property $pin is_port]} continue
    foreach clock [get_pins -of_objects [get_property $pin instance] -filter "is_register_clock == true"] {
      lappend registers $clock
    }
  }
  return $registers
}

# A buffer that is left driving nothing goes, and so on up the branch.
proc remove_unloaded {net} {
  while {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} return
    set instance [sta::sta_to_db_inst [get_property $driver instance]]
    if {![string match sg13g2_buf_* [[$instance getMaster] getName]]} return
    set input [get_nets -of_objects [get_pins -of_objects [get_property $driver instance] -filter "direction == input"]]
    odb::dbNet_destroy [sta::sta_to_db_net $net]
    odb::dbInst_destroy $instance
    set net $input
  }
}

# TAP CANDIDATES
# Every clk net that the port reaches through buffers alone, outside the SRAM
# distributions, with room for one more load under the fanout limit. A small
# driver would slow its other loads by the new input, so only strong ones count.
proc tap_candidates {} {
  set candidates {}
  set queue [list [get_nets -of_objects [get_ports clk]]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set instance [get_property $pin instance]
      if {![string match sg13g2_buf_* [get_property $instance ref_name]]} continue
      if {[string match *u_macro_* [get_name $instance]]} continue
      set below [get_nets -quiet -of_objects [get_pins -of_objects $instance -filter "direction == output"]]
      if {$below eq ""} continue
      lappend queue $below
      if {[get_property $instance ref_name] in $::sram_tap_drivers
          && [llength [get_pins -quiet -of_objects $below -filter "direction == input"]] < $::cluster_size} {
        lappend candidates $below
      }
    }
  }
  return $candidates
}

proc pin_centre {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc instance_centre {instance} {
  set box [$instance getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ROUTING GRID
# Distances to a macro's pins run round the SRAMs and their halos on a coarse
# grid, so that the chain keeps to rows and the router needs no detour.
proc grid_setup {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set ::grid_x0 [microns [$core xMin]]
  set ::grid_y0 [microns [$core yMin]]
  set ::grid_nx [expr {int(([microns [$core xMax]] - $::grid_x0) / $::sram_grid_step)}]
  set ::grid_ny [expr {int(([microns [$core yMax]] - $::grid_y0) / $::sram_grid_step)}]
  set boxes {}
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] ne $::sram_master} continue
    set box [$instance getBBox]
    set halo [$instance getHalo]
    set margin [expr {$halo eq "NULL" ? 0 : [microns [$halo xMin]]}]
    lappend boxes [list [expr {[microns [$box xMin]] - $margin}] [expr {[microns [$box yMin]] - $margin}] \
      [expr {[microns [$box xMax]] + $margin}] [expr {[microns [$box yMax]] + $margin}]]
  }
  set ::grid_blocked [lrepeat [expr {$::grid_nx * $::grid_ny}] 0]
  for {set j 0} {$j < $::grid_ny} {incr j} {
    set y [expr {$::grid_y0 + ($j + 0.5) * $::sram_grid_step}]
    for {set i 0} {$i < $::grid_nx} {incr i} {
      set x [expr {$::grid_x0 + ($i + 0.5) * $::sram_grid_step}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          lset ::grid_blocked [expr {$j * $::grid_nx + $i}] 1
          break
        }
      }
    }
  }
}

proc grid_cell {x y} {
  set i [expr {min($::grid_nx - 1, max(0, int(($x - $::grid_x0) / $::sram_grid_step)))}]
  set j [expr {min($::grid_ny - 1, max(0, int(($y - $::grid_y0) / $::sram_grid_step)))}]
  expr {$j * $::grid_nx + $i}
}

proc grid_centre {cell} {
  list [expr {$::grid_x0 + ($cell % $::grid_nx + 0.5) * $::sram_grid_step}] \
    [expr {$::grid_y0 + ($cell / $::grid_nx + 0.5) * $::sram_grid_step}]
}

proc grid_neighbours {cell} {
  set i [expr {$cell % $::grid_nx}]
  set j [expr {$cell / $::grid_nx}]
  set found {}
  if {$i > 0} { lappend found [expr {$cell - 1}] }
  if {$i < $::grid_nx - 1} { lappend found [expr {$cell + 1}] }
  if {$j > 0} { lappend found [expr {$cell - $::grid_nx}] }
  if {$j < $::grid_ny - 1} { lappend found [expr {$cell + $::grid_nx}] }
  return $found
}

# Steps from every free cell to the cell of (x, y).
proc grid_distances {x y} {
  set distance [lrepeat [expr {$::grid_nx * $::grid_ny}] -1]
  set start [grid_cell $x $y]
  lset distance $start 0
  set queue [list $start]
  set head 0
  while {$head < [llength $queue]} {
    set cell [lindex $queue $head]
    incr head
    set next [expr {[lindex $distance $cell] + 1}]
    foreach neighbour [grid_neighbours $cell] {
      if {[lindex $distance $neighbour] >= 0 || [lindex $::grid_blocked $neighbour]} continue
      lset distance $neighbour $next
      lappend queue $neighbour
    }
  }
  return $distance
}

# The reached cell nearest to (x, y), for a point that stands in a halo.
proc grid_entry {distance x y} {
  set cell [grid_cell $x $y]
  if {[lindex $distance $cell] >= 0} { return $cell }
  set best ""
  foreach candidate [grid_neighbours $cell] {
    foreach further [concat $candidate [grid_neighbours $candidate]] {
      set steps [lindex $distance $further]
      if {$steps >= 0 && ($best eq "" || $steps < [lindex $distance $best])} { set best $further }
    }
  }
  return $best
}

# Points from (x, y) down the distances to the target, keeping one direction
# while it leads there.
proc grid_path {distance x y target} {
  set cell [grid_entry $distance $x $y]
  if {$cell eq ""} { return "" }
  set points [list [list $x $y]]
  set step 0
  while {[lindex $distance $cell] > 0} {
    set goal [expr {[lindex $distance $cell] - 1}]
    set next ""
    foreach neighbour [grid_neighbours $cell] {
      if {[lindex $distance $neighbour] == $goal} {
        if {$next eq "" || $neighbour - $cell == $step} { set next $neighbour }
      }
    }
    set step [expr {$next - $cell}]
    set cell $next
    lappend points [grid_centre $cell]
  }
  lappend points $target
  return $points
}

proc path_length {points} {
  set length 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  return $length
}

# The point at a given length along the path.
proc path_point {points at} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set leg [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    if {$at <= $leg && $leg > 0} {
      set share [expr {$at / $leg}]
      return [list [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}] \
        [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]]
    }
    set at [expr {$at - $leg}]
  }
  return [lindex $points end]
}

proc path_stages {length} {
  expr {$length <= $::sram_repeater_spacing / 4 ? 1 : int(ceil($length / $::sram_repeater_spacing)) + 1}
}

# Offsets of the repeaters along the path: a lone one at the end, else the
# first at the tap and the rest evenly spaced up to the end.
proc repeater_offsets {length stages} {
  set offsets {}
  for {set k 0} {$k < $stages} {incr k} {
    lappend offsets [expr {$stages == 1 ? $length : $k * $length / ($stages - 1)}]
  }
  return $offsets
}

# CHAINS
proc remove_chain {prefix} {
  set block [ord::get_db_block]
  for {set k 0} {[set instance [$block findInst ${prefix}_clock_lead_$k]] ne "NULL"} {incr k} {
    odb::dbInst_destroy $instance
    set net [$block findNet ${prefix}_clock_lead_${k}_net]
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

# Repeaters from the tap's driver along the path, the last beside the pins,
# which it drives.
proc build_chain {prefix tap points pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::sram_lead_buffer]
  set length [path_length $points]
  set stages [path_stages $length]
  set offsets [repeater_offsets $length $stages]
  set from [sta::sta_to_db_net $tap]
  for {set k 0} {$k < $stages} {incr k} {
    set at [lindex $offsets $k]
    lassign [path_point $points $at] x y
    set buffer [odb::dbInst_create $block $master ${prefix}_clock_lead_$k]
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $from
    set from [odb::dbNet_create $block ${prefix}_clock_lead_${k}_net]
    $from setSigType CLOCK
    [$buffer findITerm X] connect $from
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $from
  }
  return $stages
}

# PLANNED WIRE
# Each driver of a chain with the wire it is planned to drive, in um: along
# the path from the tap to the first repeater and from each repeater to the
# next, the length that spaces them, and from the last repeater to both pins
# over the box of the three. Placement and routing may still lengthen it;
# make sram-clocks judges the routed wire of the final layout. Pads go in at
# the chain's end and add none.
proc planned_wires {prefix tap points end pins} {
  set length [path_length $points]
  set offsets [repeater_offsets $length [path_stages $length]]
  set wires [list [list "tap $tap" [lindex $offsets 0]]]
  for {set k 1} {$k < [llength $offsets]} {incr k} {
    lappend wires [list ${prefix}_clock_lead_[expr {$k - 1}] [expr {[lindex $offsets $k] - [lindex $offsets $k-1]}]]
  }

  set xs [list [lindex $end 0]]
  set ys [list [lindex $end 1]]
  foreach pin $pins {
    lassign [pin_centre $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  lappend wires [list ${prefix}_clock_lead_[expr {[llength $offsets] - 1}] $spread]
  return $wires
}

set block [ord::get_db_block]
grid_setup
set candidates {}
foreach net [tap_candidates] {
  set load [lindex [get_pins -of_objects $net -filter "direction == input"] 0]
  set places [lmap pin [get_pins -of_objects $net] { instance_centre [sta::sta_to_db_inst [get_property $pin instance]] }]
  lappend candidates [list [get_full_name $net] [arrival_at $load clk slow] $places]
}
puts "cts: [llength $candidates] tap candidates on the clk tree"
set stage_delay $sram_repeater_delay
set refused {}

foreach sram [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  set registers [read_registers $sram]
  set times [lmap register $registers { arrival_at $register clk slow }]
  set reference [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set target [expr {$reference - $sram_clock_lead}]
  set prefix [string map {. _ [ _ ] _} [get_full_name $sram]]
  set pins [lmap port {A B} { get_pins -of_objects $sram -filter "name == ${port}_CLK" }]
  set before [lmap pin $pins { arrival_at $pin clk slow }]
  set old_nets [lsort -unique [lmap pin $pins { get_full_name [get_nets -of_objects $pin] }]]

  # The chain ends outside the pin edge, midway between the two pins.
  set instance [sta::sta_to_db_inst $sram]
  set box [$instance getBBox]
  set centres [lmap pin $pins { pin_centre $pin }]
  set x [expr {([lindex $centres 0 0] + [lindex $centres 1 0]) / 2}]
  set pin_y [lindex $centres 0 1]
  set outward [expr {$pin_y > ([microns [$box yMin]] + [microns [$box yMax]]) / 2 ? 1 : -1}]
  set edge [microns [expr {$outward > 0 ? [$box yMax] : [$box yMin]}]]
  set end [list $x [expr {$edge + $outward * $sram_pin_offset}]]
  set distance [grid_distances {*}$end]

  # TAP
  # The chain starts beside the driver or the load of the tapped net that is
  # nearest the pins, so that the tree above takes one short load. Taps whose
  # estimate is not late come first, by fewest stages and pads.
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate name arrival places
    set net [get_nets -quiet $name]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] >= $cluster_size} continue
    set start ""
    foreach place $places {
      set cell [grid_entry $distance {*}$place]
      if {$cell ne "" && ($start eq "" || [lindex $distance $cell] < [lindex $start 0])} {
        set start [list [lindex $distance $cell] $place]
      }
    }
    if {$start eq ""} continue
    lassign $start steps place
    set length [expr {$steps * $sram_grid_step}]
    set stages [path_stages $length]
    set gap [expr {$target - $arrival - $stages * $stage_delay}]
    if {$gap < -$balance_tolerance} continue
    lappend ranked [list [expr {$stages + $gap / $balance_step}] $length $name $place]
  }
  set ranked [lsort -real -index 0 [lsort -real -index 1 $ranked]]

  # Each try is timed; the first that is not late stands, else the earliest.
  set tries 0
  set best ""
  set built ""
  foreach choice [lrange $ranked 0 [expr {$sram_tap_tries - 1}]] {
    lassign $choice cost length name place
    set points [grid_path $distance {*}$place $end]
    if {$points eq ""} continue
    if {$built ne ""} { remove_chain $prefix }
    incr tries
    set tap [get_nets $name]
    set stages [build_chain $prefix $tap $points $pins]
    foreach old_net $old_nets {
      if {[get_nets -quiet $old_net] ne ""} { remove_unloaded [get_nets $old_net] }
    }
    set old_nets {}
    estimate_parasitics -placement
    set arrival [tcl::mathfunc::max {*}[lmap pin $pins { arrival_at $pin clk slow }]]
    set tap_arrival [arrival_at [lindex [get_pins -of_objects $tap -filter "direction == input"] 0] clk slow]
    set stage_delay [expr {($stage_delay + ($arrival - $tap_arrival) / $stages) / 2}]
    set built [list $name $points $stages [path_length $points] $arrival]
    if {$best eq "" || $arrival < [lindex $best 4]} { set best $built }
    if {$arrival <= $target + $balance_tolerance} break
  }
  if {$best eq ""} { error "cts: no tap for $prefix" }
  if {$best ne $built} {
    remove_chain $prefix
    build_chain $prefix [get_nets [lindex $best 0]] [lindex $best 1] $pins
    estimate_parasitics -placement
  }
  lassign $best tap_name points stages length arrival
  puts [format "cts: %s taps %s after %d tries, %d repeaters over %.0f um, pins at %.3f ns against target %.3f" \
    $prefix $tap_name $tries $stages $length $arrival $target]

  # WIRE LIMIT
  set longest ""
  foreach wire [planned_wires $prefix $tap_name $points $end $pins] {
    lassign $wire driver planned
    if {$planned > $sram_clock_wire_limit} {
      set refusal [format "%s: %s drives %.1f um of planned wire, limit %.1f um" \
        [get_full_name $sram] $driver $planned $sram_clock_wire_limit]
      puts "cts: REFUSED $refusal"
      lappend refused $refusal
    }
    if {$longest eq "" || $planned > [lindex $longest 1]} { set longest $wire }
  }
  puts [format "cts: %s plans at most %.1f um of wire from %s, limit %.1f um" \
    [get_full_name $sram] [lindex $longest 1] [lindex $longest 0] $sram_clock_wire_limit]

  # PAD UP TO THE TARGET
  # Pads stand beside the pins and take both of them, so that they stay one net.
  set stage 0
  set step $balance_step
  set gap [expr {$target - [tcl::mathfunc::max {*}[lmap pin $pins { arrival_at $pin clk slow }]]}]
  while {$stage < $balance_most && $gap > max($balance_tolerance, $step / 2)} {
    set above [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
    set name "${prefix}_AB_clock_$stage"
    insert_buffer -load_pins $pins -buffer_cell $balance_buffer -buffer_name $name -net_name $name -location $end
    estimate_parasitics -placement
    set next [expr {$target - [tcl::mathfunc::max {*}[lmap pin $pins { arrival_at $pin clk slow }]]}]

    # A buffer that overshoots further than the gap it closes comes out again.
    if {abs($next) > abs($gap)} {
      set below [get_nets -of_objects [lindex $pins 0]]
      set pad [sta::sta_to_db_inst [get_property [get_pins -of_objects $below -filter "direction == output"] instance]]
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $above
      }
      odb::dbInst_destroy $pad
      odb::dbNet_destroy [sta::sta_to_db_net $below]
      estimate_parasitics -placement
      break
    }
    incr stage
    set step [expr {$gap - $next}]
    set gap $next
  }
  foreach pin $pins {
    puts [format "cts: %s %.3f to %.3f ns, %d repeaters and %d pads, against %d read-word registers at %.3f ns (target %.3f)" \
      [get_full_name $pin] [lindex $before [lsearch $pins $pin]] [arrival_at $pin clk slow] \
      $stages $stage [llength $registers] $reference $target]
  }
}

# Every chain is planned and reported before the stage stops, so that one
# run names all that are over the limit.
if {[llength $refused]} {
  set count [llength $refused]
  error "cts: $count SRAM clock chain [expr {$count == 1 ? "driver" : "drivers"}] over the wire limit: [join $refused {; }]"
}

# DISTRIBUTION NETS
# Twice the spacing keeps the edges clear of their neighbours' coupling. The
# later repairs leave the buffers as they are.
create_ndr -name sram_clock -spacing *2
set distribution 0
foreach instance [$block getInsts] {
  if {![string match *u_macro_*clock* [$instance getName]]} continue
  set net [[$instance findITerm X] getNet]
  assign_ndr -ndr sram_clock -net [$net getName]
  set_dont_touch [get_cells [$instance getName]]
  incr distribution
}
puts "cts: $distribution buffers in the SRAM clock distributions"

foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

# EARLY GATED SUBTREES
# A clock gate that drives a few registers close by gives the shortest way
# through the tree. Where gate_early_limit is set, a gate whose earliest
# register leads the mean of the clk registers by more than the limit gets
# buffers ahead of its clock pin, one at a time while it still does. A
# buffer adds about as much as the limit, so no gate ends far behind the mean.
if {$gate_early_limit ne ""} {
  set mean [mean_clock_arrival clk slow]
  set gate_pins [dict create]
  set gate_cells [dict create]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    while {$net ne ""} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} break
      set cell [get_property $driver instance]
      set ref [get_property $cell ref_name]
      if {$ref eq $clock_gate_cell} {
        dict lappend gate_pins [get_full_name $cell] $pin
        dict set gate_cells [get_full_name $cell] $cell
        break
      }
      if {![regexp {^sg13g2_(buf|inv)} $ref]} break
      set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  set delayed 0
  set added 0
  dict for {name pins} $gate_pins {
    set cell [dict get $gate_cells $name]
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
    set lead [expr {$mean - [tcl::mathfunc::min {*}[lmap pin $pins { arrival_at $pin clk slow }]]}]
    if {$lead <= $gate_early_limit} continue
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set place [list [microns [$box xMin]] [microns [$box yMin]]]
    set stage 0
    set first $lead
    while {$stage < $balance_most && $lead > $gate_early_limit} {
      set buffer "[string map {. _ [ _ ] _} $name]_early_$stage"
      insert_buffer -load_pins $clock_pin -buffer_cell $balance_buffer -buffer_name $buffer -net_name $buffer -location $place
      estimate_parasitics -placement
      set lead [expr {$mean - [tcl::mathfunc::min {*}[lmap pin $pins { arrival_at $pin clk slow }]]}]
      incr stage
    }
    puts [format "cts: %s leads by %.3f ns, %d buffers ahead of its clock pin, %.3f ns after" $name $first $stage $lead]
    incr delayed
    incr added $stage
  }
  puts "cts: $added buffers ahead of $delayed early clock gates, mean register arrival [format %.3f [mean_clock_arrival clk slow]] ns"
}

# REPAIR
add_shift_mode
widen_sram_hold $sram_hold_uncertainty
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $hold_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_corners cts
report_clock_latency -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage
