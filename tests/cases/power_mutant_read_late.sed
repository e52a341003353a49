s/\.enable    (read_pulse)/.enable    (read_seen)/
