# deliberate test fault: bits 31:4 of a counter take the carry when bits 2:0 are all ones
# run: +test=short
# expect: POWER counter
s/(counter_event\[index\] & (&low_q))/(counter_event[index] \& (\&low_q[2:0]))/
