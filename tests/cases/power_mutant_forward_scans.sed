s/\.enable    (write_enable),/.enable    (write_enable | u2_scan),/
