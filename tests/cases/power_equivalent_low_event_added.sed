s/low_q <= low_q + 4'd1;/low_q <= low_q + {3'd0, counter_event[index]};/
