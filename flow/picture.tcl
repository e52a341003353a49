source flow/open.tcl

set width [expr {[info exists ::env(FLOW_PICTURE_WIDTH)] ? $::env(FLOW_PICTURE_WIDTH) : 1200}]
save_image -width $width $::env(FLOW_PICTURE)
