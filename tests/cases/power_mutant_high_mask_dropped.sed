s/high_q <= (write_data\[31:4\] & write_mask\[31:4\]) | (high_q & ~write_mask\[31:4\]);/high_q <= write_data[31:4];/
