# A placement picture from the DEF, drawn without a display.
source flow/open.tcl

save_image -width 1200 $::env(FLOW_PICTURE)
