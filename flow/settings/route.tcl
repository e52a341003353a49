# GLOBAL ROUTE REPAIR
set setup_margin 0.03
set hold_margin 0.05
set sram_hold_uncertainty 0.10     ;# ns at the SRAM clock pins, twice the SDC's
set max_displacement 40            ;# um

# ANTENNAS
set diode_cell sg13g2_antennanp
set antenna_margin 10              ;# percent below the allowed ratios
set antenna_rounds 3

# DETAILED ROUTE
set route_iterations 64
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}   ;# no decap, which breaks M1.b
