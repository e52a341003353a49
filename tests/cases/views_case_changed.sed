# deliberate test fault: test_mode is held at 1 in the functional hand-off SDC
# view: angle_engine.sdc
# expect: ^views: FAIL func: angle_engine.sdc has test_mode set_case_analysis at 1, not 0$
s/^set_case_analysis 0 \[get_ports {test_mode}\]$/set_case_analysis 1 [get_ports {test_mode}]/
