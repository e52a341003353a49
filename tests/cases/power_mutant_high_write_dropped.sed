s/\.enable    (counter_write | (counter_event\[index\] & (&low_q)))/.enable    ((counter_event[index] \& (\&low_q)))/
