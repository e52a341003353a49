s/^\(  assign results_pending = .*\) > {2'b00, window_open};/\1 >= {2'b00, window_open};/
