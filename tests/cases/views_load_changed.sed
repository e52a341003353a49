# deliberate test fault: result_valid drives 30 fF instead of 20 fF in the functional hand-off SDC
# view: angle_engine.sdc
# expect: ^views: FAIL func: angle_engine.sdc has result_valid set_load -pin_load at 0\.0300, not 0\.0200$
s/^set_load -pin_load 0\.0200 \[get_ports {result_valid}\]$/set_load -pin_load 0.0300 [get_ports {result_valid}]/
