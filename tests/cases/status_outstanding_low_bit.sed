s/^\(  assign results_pending = (\){1'b0, windows_outstanding} + /\1{2'b00, windows_outstanding[0]} + /
