s/(window_move & (write_slot == 1'(slot)))/((\&lane_result_valid) \& (write_slot == 1'(slot)))/
