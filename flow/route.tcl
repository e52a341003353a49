set timing_corners {slow fast}
set clock_tree_built 1
source flow/open.tcl
source flow/settings/route.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} [dict merge $layer_adjustment $route_layer_adjustment] {
  set_global_routing_layer_adjustment $layer $adjustment
}
lassign [split $signal_layers -] bottom_layer top_layer

# Fill goes in ahead of the router, which then routes round it.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The router starts only on a global route without overflow, which leaves
# its markers in the database; earlier markers are cleared first.
set block [ord::get_db_block]
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -congestion_report_file $::env(FLOW_OUT)/congestion.rpt
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL" && [$markers getMarkerCount] > 0} {
  error "route: the global route overflows in [$markers getMarkerCount] places, see $::env(FLOW_OUT)/congestion.rpt"
}
detailed_route -output_drc $::env(FLOW_OUT)/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -droute_end_iter $route_iterations -verbose 1

# ANTENNAS
set round 0
while {$round < $antenna_rounds && [check_antennas] > 0} {
  remove_fillers
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $::env(FLOW_OUT)/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -droute_end_iter $route_iterations -verbose 1
  incr round
}
puts "route: [check_antennas -report_file $::env(FLOW_OUT)/antennas.txt] antenna violations after $round more rounds"

save_stage

# TIMING
# After the database is written, since extraction drops the router's patches.
load_extraction $::env(FLOW_OUT)/spef
report_corners route
report_check_types -max_slew -max_capacitance -max_fanout -violators
