# The output budget of hit_ready taken out of the functional constraints.
/^set_output_delay .*\[get_ports hit_ready\]$/d
