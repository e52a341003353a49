# Moves hit_valid from the west edge to the east edge of a placed design, an
# input on which the floorplan check must fail.
source flow/open.tcl

set die [[ord::get_db_block] getDieArea]
place_pin -pin_name hit_valid -layer Metal3 -pin_size {1.0 0.26} -force_to_die_boundary \
  -location [list [microns [$die xMax]] [expr {[microns [$die yMax]] / 2 + 50}]]
write_def $::env(FLOW_OUT)/pin_on_wrong_side.def
