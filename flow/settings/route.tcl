# GLOBAL ROUTE
# With the spare groups in, single gcell edges at SRAM corners came out one
# track over the reserve, each with free tracks left (GRT-9010): at row 0's
# north edge beside the bank channel and at row 1's south edge beside the
# west column. Half of such a gcell lies over the SRAM, which leaves only
# Metal4 and Metal5 there, so those two keep less in reserve once the cells
# stand. They carry no pin access.
set route_layer_adjustment {Metal4 0.10 Metal5 0.10}

# GLOBAL ROUTE REPAIR
set setup_margin 0.10
set hold_margin 0.08
set sram_hold_uncertainty 0.10     ;# ns at the SRAM clock pins, twice the SDC's
set max_displacement 40            ;# um

# ANTENNAS
set diode_cell sg13g2_antennanp
set antenna_margin 10              ;# percent below the allowed ratios
set antenna_rounds 3

# DETAILED ROUTE
set route_iterations 64
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}   ;# no decap, which breaks M1.b

# The four-lane derivative's own values.
source flow/settings/lanes.tcl
