s/assign counter_write = write_pulse &/assign counter_write = write_request \&/
