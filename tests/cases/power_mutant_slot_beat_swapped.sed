s/beat1_q <= lane_result_beat1;/beat1_q <= lane_result_beat0;/
