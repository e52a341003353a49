s/(u2_scan & (|word))/(u2_scan \& (|u2_read_word))/
