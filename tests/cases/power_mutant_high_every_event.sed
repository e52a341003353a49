s/(counter_event\[index\] & (&low_q))/(counter_event[index])/
