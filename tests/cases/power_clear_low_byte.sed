# deliberate test fault: a scan clears its word only if byte 0 is not zero
# run: +test=workload
# expect: POWER clear
s/(u2_scan & (|word))/(u2_scan \& (|word[7:0]))/
