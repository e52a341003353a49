# PORTS
set port_buffer sg13g2_buf_4
set test_tree_slew 0.5             ;# ns at slow on the scan_en and test_mode trees

# CLOCK TREE
set clock_gate_cell sg13g2_slgcp_1
set tree_inverters 1              ;# 0 builds the clock trees of buffers alone
set clock_skew_limit {}            ;# ns at slow over the register clock pins of clk, judged by make clock-skew where set
set gate_placement placer          ;# placer, or sinks to move each clock gate beside the registers it drives
set cluster_size 8                 ;# the library's fanout limit binds clock nets too
set max_skew 0.15                  ;# ns, about 2.4% of the clk period
set balance_buffer sg13g2_buf_2
set balance_tolerance 0.02         ;# ns
set balance_step 0.1               ;# ns, a first guess of what one buffer adds
set balance_most 40
set gate_early_limit {}             ;# ns ahead of the clk registers' mean at which a clock gate gets delay buffers; empty is off

# SRAM CLOCK SCHEDULE
set sram_clock_lead 0.30           ;# ns ahead of the read-word registers' mean arrival
set sram_lead_buffer sg13g2_buf_4
set sram_repeater_spacing 200      ;# um of path between repeaters
set sram_repeater_delay 0.12       ;# ns at slow, a first guess for one repeater and its wire
set sram_grid_step 10              ;# um
set sram_pin_offset 11             ;# um from the pin edge to the last repeater
set sram_tap_tries 10
set sram_tap_drivers {sg13g2_buf_8 sg13g2_buf_16}
set sram_clock_slew_limit 0.15     ;# ns at slow at every SRAM clock pin
set sram_clock_wire_limit 300      ;# um of routed wire from any one driver of a distribution
set sram_clock_spread_limit 0.010  ;# ns between a macro's A_CLK and B_CLK at slow

# REPAIR
set setup_margin 0.10
set hold_margin 0.08
set sram_hold_uncertainty 0.10     ;# ns at the SRAM clock pins, twice the SDC's
set max_displacement 60            ;# um

# The four-lane derivative's own values.
source flow/settings/lanes.tcl
