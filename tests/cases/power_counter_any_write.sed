# deliberate test fault: bits 3:0 of every counter count a write to any register
# run: +test=short
# expect: POWER counter
s/\.enable    (counter_write | counter_event\[index\])/.enable    (write_pulse | counter_event[index])/
