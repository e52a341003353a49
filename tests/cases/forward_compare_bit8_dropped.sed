# deliberate test fault: the forward compares of a bank ignore word address bit 8
s/(\(write\|entry0\|entry1\)_address == u1_address)/(\1_address[7:0] == u1_address[7:0])/g
