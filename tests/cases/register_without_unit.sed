# The AXI slave's bvalid register renamed so that no unit holds it.
s/\\u_axi_slave\.s_axi_bvalid\$_DFFE_PP0P_ /\\u_bus.s_axi_bvalid$_DFFE_PP0P_ /
