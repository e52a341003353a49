source flow/open.tcl
source flow/settings/detail.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The stitch adds lockup latches and ties; the supply pins of every new cell
# join the grid before anything else.
global_connect

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_stage
