# deliberate test fault: the max input delay of track_data[5] grows from 3.21 to 3.25 ns in the functional hand-off SDC
# view: angle_engine.sdc
# expect: ^views: FAIL func: angle_engine.sdc has track_data\[5\] set_input_delay -max against clk at 3.2500, not 3.2100$
/^set_input_delay 3\.2100 .* -max .*\[get_ports {track_data\[5\]}\]$/s/^set_input_delay 3\.2100 /set_input_delay 3.2500 /
