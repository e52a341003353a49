s/\.enable    (counter_write | counter_event\[index\]),/.enable    (counter_event[index]),/
