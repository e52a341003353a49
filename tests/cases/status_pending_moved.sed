s/\(STATUS: read_value = .*\)5'd0, results_pending, window_open/\14'd0, results_pending, 1'b0, window_open/
