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

# The four-lane derivative's own values.
source flow/settings/lanes.tcl
