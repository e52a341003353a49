source flow/open.tcl

save_image -width 1200 $::env(FLOW_PICTURE)
