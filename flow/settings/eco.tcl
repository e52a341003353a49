# TARGETS
set setup_margin 0.10              ;# ns, on extracted wires
set hold_margin 0.06
set sram_hold_uncertainty 0.10     ;# ns at the SRAM clock pins, twice the SDC's
set max_displacement 20            ;# um
set clock_wire_slew 0.025          ;# ns at slow that a leaf wire may add to its buffer's slew
set clock_slew_buffer sg13g2_buf_2

# ROUTING
set route_iterations 64
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_cell sg13g2_antennanp
set antenna_margin 10

# CLOCK SKEW
# Empty leaves the tree as routed; a level that sets it has the spread of its
# clk registers' late arrivals at slow narrowed to it by resizing tree buffers
# and delaying early clock gates (flow/eco.tcl, section CLOCK SKEW).
set eco_skew_limit {}              ;# ns at slow, late arrivals as sign-off takes them
set eco_skew_slew 0.15             ;# ns at slow, most slew at a register clock pin after a leaf buffer is made smaller
set eco_skew_rounds 12
set eco_skew_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set eco_skew_delay_buffer sg13g2_buf_2

# The four-lane and fine-angle derivatives' own values.
source flow/settings/lanes.tcl
