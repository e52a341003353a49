s/\(STATUS: read_value = .*\)results_pending, window_open/\11'b0, window_open/
