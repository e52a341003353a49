# The SRAM halo of the plan record widened from 5 to 40 um.
s/^set plan_halo 5\.0$/set plan_halo 40.0/
