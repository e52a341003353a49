# deliberate test fault: a window moves into the slot being read instead of the free one
# run: +test=stall
# expect: POWER slot
s/(window_move & (write_slot == 1'(slot)))/(window_move \& (read_slot == 1'(slot)))/
