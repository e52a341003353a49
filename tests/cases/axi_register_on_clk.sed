# deliberate test fault: the register behind s_axi_rdata[0] is moved to the clk tree
/u_axi_slave.s_axi_rdata\[0\]\$_DFFE_PP_ /{n;s/\.CLK([^)]*)/.CLK(clk)/}
