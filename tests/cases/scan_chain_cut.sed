# deliberate test fault: chain 3 is cut at u_hit_input.lane_hit_data[135], whose scan input is tied low
/^ *sg13g2_sdfrbpq_[0-9]* \\u_hit_input\.lane_hit_data\[135\]\$_DFF_P_ /,/;$/s/\.SCD([^)]*)/.SCD(1'b0)/
