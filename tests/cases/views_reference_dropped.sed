# deliberate test fault: the max output delay of hit_ready loses its reference pin in the functional hand-off SDC, and the timer then holds both of the port's delays without one
# view: angle_engine.sdc
# expect: ^views: FAIL func: angle_engine.sdc has hit_ready set_output_delay -m[ainx]* against clk without a reference pin, unlike the constraints$
/^set_output_delay .* -max .*\[get_ports {hit_ready}\]$/s/ -reference_pin \[get_pins {[^}]*}\]//
