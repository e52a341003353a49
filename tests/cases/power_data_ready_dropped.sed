# deliberate test fault: result_data loads only while the port is empty, so the beat after one taken with result_ready high is lost
# run: +test=workload
# expect: POWER data
s/\.enable    (beat_load)/.enable    ((|read_pending) \& ~result_valid)/
