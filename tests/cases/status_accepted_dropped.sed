s/^\(  assign results_pending = ({1'b0, windows_outstanding}\) + {2'b00, window_accepted})/\1)/
