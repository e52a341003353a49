# deliberate test fault: read_data loads on both clk cycles of a read request
# run: +test=axi
# expect: POWER read
s/\.enable    (read_pulse)/.enable    (read_request)/
