# deliberate test fault: the max input delay of track_data[5] in the functional hand-off SDC is set to 7.0000 ns, over its budget at either grade
# view: angle_engine.sdc
# expect: ^views: FAIL func: angle_engine.sdc has track_data\[5\] set_input_delay -max against clk at 7\.0000, not [0-9.]*$
/^set_input_delay [0-9.]* .* -max .*\[get_ports {track_data\[5\]}\]$/s/^set_input_delay [0-9.]* /set_input_delay 7.0000 /
