s/\.enable    (read_pulse)/.enable    (1'b1)/
