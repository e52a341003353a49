s/^\(  localparam logic \[3:0\] REVISION = \)4'd1;/\14'd0;/
