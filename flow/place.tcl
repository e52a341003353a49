source flow/open.tcl
source flow/settings/place.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# CHANNEL MOUTHS
# North-south nets leave the channel between the banks where it meets a band,
# and a full channel there overflows the global route. Logic is held to a
# lower density in each channel and for a short way into the bands, and
# where channel_mouth_overhang is set, beside the channel over the banks' ends.
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
dict for {y banks} $rows {
  lassign [lsort -integer -index 0 $banks] west east
  set x0 [expr {[lindex $west 1] - [dbu $channel_mouth_overhang]}]
  set x1 [expr {[lindex $east 0] + [dbu $channel_mouth_overhang]}]
  set y1 [lindex $west 2]
  set blockage [odb::dbBlockage_create $block $x0 [expr {$y - [dbu $channel_mouth]}] $x1 [expr {$y1 + [dbu $channel_mouth]}]]
  $blockage setMaxDensity $channel_density
}

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_design_area

save_stage
