# The four-lane derivative (make LANES=4) takes the values that differ from
# the base block's from flow/settings/4lane.tcl, which is read after each
# settings file, so that its values stand.
if {[info exists ::env(FLOW_LANES)] && $::env(FLOW_LANES) eq "4"} {
  source flow/settings/4lane.tcl
}
