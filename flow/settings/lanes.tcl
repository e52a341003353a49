# The four-lane derivative (make LANES=4) takes the values that differ from
# the base block's from flow/settings/4lane.tcl, and the fine-angle
# derivative (make BINS=128) from flow/settings/fine.tcl. Each is read after
# every settings file, so that its values stand.
if {[info exists ::env(FLOW_LANES)] && $::env(FLOW_LANES) eq "4"} {
  source flow/settings/4lane.tcl
}
if {[info exists ::env(FLOW_BINS)] && $::env(FLOW_BINS) eq "128"} {
  source flow/settings/fine.tcl
}
