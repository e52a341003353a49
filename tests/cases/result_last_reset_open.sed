# deliberate test fault: the reset pin of the result_last register is tied high, so the register keeps its power-up X
/^ *sg13g2_sdfrbpq_[0-9]* \\u_result_output\.result_last\$_DFFE_PP0P_ /,/;$/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
