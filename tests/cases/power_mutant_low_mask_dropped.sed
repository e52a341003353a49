s/low_q <= (write_data\[3:0\] & write_mask\[3:0\]) | (low_q & ~write_mask\[3:0\]);/low_q <= write_data[3:0];/
