s/(window_move & (write_slot == 1'(slot)))/(window_move)/
