s/^\(  assign results_pending = (\){1'b0, windows_outstanding} + /\1/
