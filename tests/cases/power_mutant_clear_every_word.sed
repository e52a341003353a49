s/(u2_scan & (|word))/u2_scan/
