source flow/open.tcl

# hit_valid, a west port, goes to the east edge.
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name hit_valid -layer Metal3 -pin_size {1.0 0.26} -force_to_die_boundary \
  -location [list [microns [$die xMax]] [expr {[microns [$die yMax]] / 2 + 50}]]
write_def $::env(FLOW_OUT)/pin_on_wrong_side.def
