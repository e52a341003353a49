set timing_corners {slow fast}
source flow/open.tcl
source flow/settings/cts.tcl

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
# buffered, so that each gets its own tree within the fanout limit.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
puts "cts: scan_en drives [llength [get_pins -of_objects [get_nets scan_en] -filter {direction == input}]] pins after buffering"
read_sdc $::env(FLOW_SDC)

# CLOCK TREES
clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew -apply_ndr none
report_cts

# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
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

# SRAM CLOCK BALANCE
# The builder hangs the SRAM clock pins on an early branch of their own, about
# 1 ns ahead of the registers. Each pin gets buffers ahead of it until it
# arrives with the mean of the registers that drive or read its port, and hold
# repair below pads the SRAM inputs instead.
proc port_registers {sram port} {
  set inputs [get_pins -of_objects $sram -filter "direction == input && name =~ ${port}_*"]
  set outputs [get_pins -of_objects $sram -filter "direction == output && name =~ ${port}_DOUT*"]
  set registers {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {![get_property $pin is_port] && [get_property $pin is_register_clock]} { lappend registers $pin }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanout -from $outputs -endpoints_only] {
      if {[get_property $pin is_port]} continue
      foreach clock [get_pins -of_objects [get_property $pin instance] -filter "is_register_clock == true"] {
        lappend registers $clock
      }
    }
  }
  return $registers
}

foreach sram [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  foreach port {A B} {
    set pin [get_pins -of_objects $sram -filter "name == ${port}_CLK"]
    set times [lmap register [port_registers $sram $port] { arrival_at $register clk slow }]
    set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set before [arrival_at $pin clk slow]
    set stage 0
    set step $balance_step
    set gap [expr {$target - $before}]
    while {$stage < $balance_most && $gap > max($balance_tolerance, $step / 2)} {
      set name "[string map {. _ [ _ ] _} [get_full_name $sram]]_${port}_clock_$stage"
      insert_buffer -load_pins $pin -buffer_cell $balance_buffer -buffer_name $name -net_name $name
      incr stage
      estimate_parasitics -placement
      set next [expr {$target - [arrival_at $pin clk slow]}]
      set step [expr {$gap - $next}]
      set gap $next
    }
    puts [format "cts: %s/%s_CLK %.3f to %.3f ns by %d buffers, against %d registers at %.3f ns" \
      [get_full_name $sram] $port $before [arrival_at $pin clk slow] $stage [llength $times] $target]
  }
}

read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# REPAIR
widen_sram_hold $sram_hold_uncertainty
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_corners cts
report_clock_latency -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage
